Release 1.0.1 sign-off from a clean checkout
============================================

``make signoff`` ran on a clean checkout of commit 9b23b50, with an empty build folder. It built
the tile and the engine from RTL to GDS and views at 8 threads, ran the sign-off command once on
each level, and then the project's 17 checks. Both levels gave ``SIGNOFF PASS``. Fifteen project
checks passed, and two failed, both listed in ``signoff/pending``. ``signoff run --release`` then
passed at both levels on the same build.

.. image:: ssa_engine_release_1_0_1.png
   :width: 320

Against release 1.0 the tile's layout is unchanged. Its views are now written with each input of a
gate timed alone, as the sign-off timer does, so the engine's flow read different tile views and
its layout changed (46,392 synthesized cells against 46,541).

Sign-off
--------

::

    signoff: pass build-ssa_tile                 56 s
    signoff: pass build-ssa_engine              160 s
    signoff: pass ssa_tile                      380 s
    signoff: pass ssa_engine                   1237 s

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    ssa_tile   setup/func/SS  0.012201 ns (at least 0), psum_in[120] to gen_row[0].gen_col[5].u_pe.psum_q[18]$_DFF_P_/D
    ssa_tile   hold/func/FF   0.008015 ns (at least 0)
    ssa_tile   drop/VDD       0.517 % (at most 1), drop/VSS 0.40843 %
    ssa_tile   power total    15.83 mW on the run test=workload, mode func, corner TT
    ssa_engine setup/func/SS  0.038231 ns (at least 0), res_tready to u_accum.u_fifo.out_q[359]$_DFFE_PP_/D
    ssa_engine hold/func/FF   0.005018 ns (at least 0), act_tdata[819] to u_feeder.u_skid.spare_q[819]$_DFFE_PP_/D
    ssa_engine drop/VDD       1.2123 % (at most 2), 8.49 mV at u_accum.bank_sram[1].u_sram.u_macro
    ssa_engine drop/VSS       1.004 % (at most 2), 7.03 mV at u_accum.bank_sram[0].u_sram.u_macro
    ssa_engine power total    368.6 mW on the run test=workload, mode func, corner TT
    ssa_engine levels         ssa_tile: build/signoff/ssa_tile/report.json says PASS

The bench's ten runs took 15.5 s at the tile and 21.3 s at the engine (the bench check's
``rtl_simulation_s``), against 43 s before the accumulator preload. Coverage stayed at 100% of
lines and branches. The mutant counts are those of release 1.0 (engine 28 of 30 and 19 of 20 in
control logic, tile 29 of 30 and 16 of 20), with the same survivors.

Project checks
--------------

::

    PASS engine      41305 SLVT of 259402 cells, 15.9% (at most 32%)
    PASS engine      1445.3 um2 of hold repair and 607.5 um2 of other delay cells in 39925.1 um2 of cells, 5.14% (under 7%)
    PASS VDD    tile 0.517% + top 1.212% = 1.729% (12.11 mV of 0.70 V), at most 3%
    PASS VSS    tile 0.408% + top 1.004% = 1.412% (9.89 mV of 0.70 V), at most 3%
    flat_timing SS: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 5.1 ps
    flat_timing FF: setup WNS 165.9 ps, TNS 0.0 ps, hold WNS 0.0 ps
    flat_timing SS: group stall setup slack 83.1 ps; broadcast 179.8 ps
    flat_timing FF: group stall hold slack 11.4 ps; broadcast 11.3 ps
    skew_hier SS clk: 51878 clock pins (22 SRAM), arrival 279.1 to 323.0 ps, skew 43.9 ps (limit 120)
    skew_hier FF clk: 51878 clock pins (22 SRAM), arrival 163.5 to 192.8 ps, skew 29.3 ps (limit 120)
    ssa_engine scan_shift: PASS, 48 chains over 1236 cycles
    netlist xprop_reset: 400 clk cycles after both resets, 0 unknown on the core outputs, 0 on ring_out
    bench_run saturate_ports: PASS
    stored_sets BENCH FAIL (7 errors)
    pe_operands: 558002 zero-operand holds checked in 384 PEs
    proof row_start_valid: PASS; proof space_low_reset: PASS; proof engine_109: PASS
    equiv ssa_tile: PASS; equiv ssa_engine: PASS
    handoff ssa_tile liberty SS: FAIL, 19 arcs outside -2 to +2 ps; worst psum_in[78] hold rise: Liberty 54.1 ps, flat 61.4 ps, difference -7.3 ps
    handoff ssa_tile liberty TT: FAIL, 42 arcs outside -2 to +2 ps; worst psum_in[78] hold rise, difference -6.9 ps
    handoff ssa_tile liberty FF: FAIL, 49 arcs outside -2 to +2 ps; worst psum_in[81] hold rise, difference -6.6 ps
    handoff ssa_engine liberty SS: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst scan_out[16] clock-to-output max fall, difference +1.4 ps
    handoff ssa_engine liberty TT: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst scan_out[29] clock-to-output max fall, difference +1.2 ps
    handoff ssa_engine liberty FF: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst scan_out[2] clock-to-output max rise, difference +1.1 ps

    signoff: check-stored-sets fails and is listed in signoff/pending
    signoff: check-handoff-all fails and is listed in signoff/pending
    signoff: 19 passed, 0 failed

The targets, utilization, channel, SLVT, hold-cell and IR checks passed with the figures in the
README's table. The whole engine's flat hold at FF is 0.0 ps on an ``act_tdata`` input into the
stream skid, where sign-off reads +5.0 ps on the same kind of path. Flat timing counts the
input's budget from the mean clock arrival over every register, the tiles' included, and sign-off
over the top's own.

``check-stored-sets`` fails as listed: a resident set stored 0 to 24 cycles before the first
vector costs 4 to 28 empty slots at the first group boundary, where the interface specification
states 32 (``runs/bench.rst``). ``check-handoff-all`` fails on the tile's ``psum_in`` hold arcs
only, as listed (``runs/handoff_views.rst``).

Release
-------

::

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both were ``signoff run signoff/LEVEL.toml --release -j 4`` on the build of the ``make signoff``
run, in the same checkout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (5de4a10)
     - release 1.0.1 (9b23b50)
   * - engine setup SS / hold FF, sign-off
     - +31.4 / +4.2 ps
     - +38.2 / +5.0 ps
   * - flat timing, whole engine, hold FF
     - +4.0 ps
     - 0.0 ps
   * - engine power, TT
     - 369.5 mW
     - 368.6 mW
   * - skew across the hierarchy, SS / FF
     - 39.3 / 27.4 ps
     - 43.9 / 29.3 ps
   * - hold cells, whole engine
     - 5.20%
     - 5.14%
   * - bench, engine's ten runs
     - 43 s
     - 21.3 s
   * - hand-off check, engine views
     - +12.6 ps on SS setup only compared
     - within 1.4 ps on setup, hold, clock-to-output and ``minimum_period`` at SS, TT and FF
   * - project checks failed
     - 1 of 15
     - 2 of 17

What failed or was not checked
------------------------------

- ``check-stored-sets`` and ``check-handoff-all``, as above.
- The proof of engine mutant 18 was not part of this run. Its target was fixed after 9b23b50
  (commit 98260df), since the register files' model now reads the bench's preload package, and
  ``make check-reset-proofs-selftest`` passed on that commit.
- The proof of engine mutant 18, run to its end on 98260df, is undecided: the induction step
  failed after 21 minutes (``runs/bench.rst``).
- The grid analysis of the chip's feed points was repeated on this build after the run, and gave
  the release 1.0 figures within 0.01% (``runs/ssa_engine_feed.rst``).
- The DRC deck ran on a sample of each die's windows, as the command does at these sizes.
