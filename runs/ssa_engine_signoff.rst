ssa_engine and ssa_tile sign-off from a clean checkout
======================================================

``make signoff`` ran on a clean checkout of commit 5de4a10, with an empty build folder. It built
the tile and the engine from RTL to GDS and views (8 threads each), ran the sign-off command
once on each level, and then the project's checks. Both levels gave ``SIGNOFF PASS``. Every
project check passed but the hand-off check, which is listed in ``signoff/pending``. Then
``signoff run --release`` ran on each level of the same build.

.. image:: ssa_engine_signoff.png
   :width: 320

Sign-off
--------

::

    signoff: pass build-ssa_tile                 54 s
    signoff: pass build-ssa_engine              162 s
    signoff: pass ssa_tile                      347 s
    signoff: pass ssa_engine                   1423 s

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    ssa_tile   setup/func/SS  0.012201 ns, psum_in[120] to gen_row[0].gen_col[5].u_pe.psum_q[18]
    ssa_tile   hold/func/FF   0.008015 ns
    ssa_tile   ir drop/VDD    0.517 % (at most 1), drop/VSS 0.40843 %
    ssa_engine setup/func/SS  0.031363 ns, res_tready to u_accum.u_fifo.count[1]
    ssa_engine hold/func/FF   0.004169 ns, act_tdata[288] to u_feeder.u_skid.spare_q[288]
    ssa_engine ir drop/VDD    1.2123 % (at most 2), 8.49 mV at u_accum.bank_sram[1].u_sram.u_macro
    ssa_engine ir drop/VSS    1.004 % (at most 2), 7.03 mV at u_accum.bank_sram[0].u_sram.u_macro
    ssa_engine power total    369.5 mW on the run test=workload, mode func, corner TT
    ssa_engine levels         ssa_tile: build/signoff/ssa_tile/report.json says PASS

Project checks
--------------

::

    flat_timing SS: group stall setup slack 73.6 ps, hold 38.0 ps over 11837 endpoints
    flat_timing SS: group broadcast setup slack 179.8 ps, hold 32.5 ps over 4480 endpoints
    flat_timing FF: group stall setup slack 333.7 ps, hold 14.2 ps
    flat_timing FF: group broadcast setup slack 419.6 ps, hold 11.3 ps
    flat_timing SS: setup WNS 16.2 ps; FF: hold WNS 4.0 ps
    skew_hier SS clk: 51878 clock pins (22 SRAM), arrival 286.5 to 325.8 ps, skew 39.3 ps (limit 120)
    skew_hier FF clk: 51878 clock pins (22 SRAM), arrival 166.8 to 194.2 ps, skew 27.4 ps (limit 120)
    PASS engine      41608 SLVT of 260048 cells, 16.0% (at most 32%)
    PASS engine      1453.2 um2 of hold repair and 628.2 um2 of other delay cells in 40042.1 um2 of cells, 5.20% (under 7%)
    PASS VDD    tile 0.517% + top 1.212% = 1.729%, at most 3%
    PASS VSS    tile 0.408% + top 1.004% = 1.412%, at most 3%
    ssa_engine scan_shift: PASS, 48 chains over 1236 cycles
    netlist xprop_reset: 400 clk cycles after both resets, 0 unknown on the core outputs, 0 on ring_out
    equiv ssa_tile: PASS; equiv ssa_engine: PASS
    handoff ssa_engine liberty SS: FAIL, 4 arcs outside -2 to +12 ps; worst act_tdata[47] setup rise:
        Liberty -68.6 ps, flat -81.3 ps, difference +12.6 ps

Flat timing reads both final netlists with each tile copy's parasitics, at SS and FF, with the
``stall`` and ``broadcast`` groups as their own groups and no exception on either. Both groups
have positive slack at both corners. The whole engine's worst hold at FF (+4.0 ps) is an
``act_tdata`` input into the stream skid, as in sign-off.

The hand-off check's Liberty part fails at the engine. The slow view's setup arcs at four
``act_tdata`` inputs are 12.0 to 12.6 ps more pessimistic than flat timing, against a bound of
+12 ps that was set after the first measurement of 11.6 ps on the build before the grid rework.
The view is written by the layout tool's timer, which reads the AO32x1 cells on the skid inputs
about 6 ps a cell slower than the sign-off timer. A view written by the sign-off timer from the
same netlist, SPEF and SDC was tried, and was 26 ps optimistic on the tile's ``psum_in`` setup
arcs (1,112 arcs out of bounds), so it was not taken and the cause of that difference is open.
The fast views and the tile's slow view pass (+6.6, +5.8 and +3.2 ps at worst).

Release
-------

::

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both were ``signoff run signoff/LEVEL.toml --release -j 4`` on the build of the ``make signoff``
run, in the same checkout. The release runs found nothing open.

What failed or was not checked:

- ``check-handoff-all``: the engine's slow Liberty, 12.6 ps over flat timing at worst, as above.
- The DRC deck ran on a sample of each die's windows, as the command does at these sizes.
- The TT clock arrival, the hold arcs of the views and the views' ``minimum_period`` were not
  compared with flat timing.
