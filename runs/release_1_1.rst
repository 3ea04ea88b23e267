Release 1.1 sign-off from a clean checkout
==========================================

``make signoff`` ran on a clean checkout of commit 51611ec, with an empty build folder. It
built the tile, release 1.0.2's engine to its finished layout and release 1.1's engine by the
change stage in the patched copy (``build/release_1_1``), all at 8 threads, ran the sign-off
command once on the tile and once on release 1.1's engine (``signoff/ssa_engine_1_1.toml``), and
then the project's 20 checks in the copy. Both levels gave ``SIGNOFF PASS``, the engine with its
``[frozen]`` table against release 1.0.2 and its fault, and every project check passed, so
``signoff/pending`` is empty. ``signoff run --release`` then passed at both levels on the same
build (``ssa_tile_release`` and ``ssa_engine_release`` beside the run's reports). The run took
84 minutes.

.. image:: ssa_engine_release_1_1.png
   :width: 320

The builds repeat exactly. The release 1.0.2 engine's finished DEF equals that of the release
1.0.2 run of 93b191c byte for byte, and so does the tile's final DEF, so the change stage started
from the signed-off 1.0.2 database. The change stage's final DEF equals byte for byte that of
the working build of f74b085 on which ``runs/release_1_1_eco.rst`` was written.

A first run failed
------------------

The first ``make signoff``, on commit f3816dc, gave ``SIGNOFF PASS`` at the tile, and every
project check passed, but the engine failed one item::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 232, recorded as 228 (within 0.02)
    SIGNOFF FAIL ssa_engine (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

Release 1.1 has 232 endpoints under the SDC's exceptions where release 1.0.2 had 228 (which of
the new paths they are was not read), and ``runs/signoff.csv`` still held release 1.0.2's
figures. We renewed the record on that build with
``signoff run signoff/ssa_engine_1_1.toml --record`` (whole run), and again with ``--only power
--record`` beside the tile's run, since the whole run had been written to a folder where it did
not find the tile's run and counted the top's power alone (242.05 mW in place of 368.69 mW). The
renewed file was committed as 51611ec, and the run below is of that commit.

Sign-off
--------

::

    signoff: pass build-ssa_tile                 48 s
    signoff: pass build-ssa_engine              104 s
    signoff: pass build-ssa_engine_1_1          116 s
    signoff: pass ssa_tile                      412 s
    signoff: pass ssa_engine                   1384 s

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 32 passed; not applicable: antenna, rebuilt

    ssa_engine figures: synth_cells=46787 cell_area_um2=10091 power_mw=368.69 setup_slack_ns=0.031714
        hold_slack_ns=0.002241 timed_endpoints=71374 exceptions=10 excepted_endpoints=232
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 4 changes
    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all), survivor 27 (all), survivor 109 (control)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others

    signoff run --release:
    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 32 passed; not applicable: antenna, rebuilt

The tile's figures are those of release 1.0.2 to the last digit (setup +12.2 ps, hold +8.0 ps,
IR 0.517% and 0.408%, 15.83 mW, 29 of 30 and 16 of 20 mutants). The engine caught 28 of 30 and
19 of 20 mutants, with the survivors of release 1.0.2 (18, 27 and 109), and coverage stayed at
100% of lines and branches. The bench's runs took 17.8 s at the engine and 18.1 s at the tile
by sign-off's figure; the tile's bench is unchanged and took 14.6 s in the 1.0.2 run, so about a
fifth of these times is the load of the first run's last checks and of the feed-pitch analysis,
which ran beside this run's sign-off runs.

Project checks
--------------

Every check ran in the patched copy, on release 1.1's engine and the shared tile::

    PASS macros      24 macros, SRAMs in R0 or MY with most of their logic on the pin edge
    PASS channels    10 channels between 8 tiles, 9.972 to 9.984 um wide, at most 10.0 um
    PASS engine      40612 SLVT of 259099 cells, 15.7% (at most 32%)
    PASS engine      1357.6 um2 of hold repair and 624.3 um2 of other delay cells in 39910.2 um2 of cells, 4.97% (under 7%)
    PASS VDD    tile 0.517% + top 1.170% = 1.687% (11.81 mV of 0.70 V), at most 3%
    PASS VSS    tile 0.408% + top 1.008% = 1.417% (9.92 mV of 0.70 V), at most 3%
    flat_timing SS: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 13.1 ps
    flat_timing FF: setup WNS 160.1 ps, TNS 0.0 ps, hold WNS 5.9 ps
    flat_timing SS: group stall setup slack 69.0 ps; broadcast 179.8 ps
    flat_timing FF: group stall hold slack 14.3 ps; broadcast 11.3 ps
    skew_hier SS clk: 51881 clock pins (22 SRAM), arrival 269.3 to 325.0 ps, skew 55.7 ps (limit 120)
    skew_hier FF clk: 51881 clock pins (22 SRAM), arrival 158.3 to 197.9 ps, skew 39.6 ps (limit 120)
    ssa_engine scan_shift: chain 42: 958 flops, 278 bits compared, 0 wrong
    ssa_engine scan_shift: chain 43: 959 flops, 277 bits compared, 0 wrong
    ssa_engine scan_shift: chain 47: 92 flops, 1144 bits compared, 0 wrong
    ssa_engine scan_shift: PASS, 48 chains over 1236 cycles
    netlist xprop_reset: 400 clk cycles after both resets, 0 unknown on the core outputs, 0 on ring_out
    bench_run saturate_ports: PASS
    bench_run stored_sets: PASS
    pe_operands: 558002 zero-operand holds checked in 384 PEs
    proof row_start_valid: PASS; proof space_low_reset: PASS; proof engine_18: PASS; proof engine_109: PASS
    equiv ssa_tile: PASS; equiv ssa_engine: PASS
    handoff ssa_tile liberty SS, TT, FF: PASS, 3893 arcs of 973 ports within -2 to +2 ps; worst act_in[67] setup, +0.7 ps
    handoff ssa_engine liberty SS, TT, FF: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst act_tdata[52] setup, +1.8 ps
    handoff at 30 ps, off the tables' grid: ssa_tile SS, TT, FF PASS, worst act_in[67] setup, +0.6 ps;
        ssa_engine SS, TT, FF PASS, worst act_tdata[52] setup, +2.0 ps
    lef_same: PASS, 1652 pins, outline and blockages equal (13303 lines)

    signoff: 25 passed, 0 failed

The equivalence check proves the change stage's netlist against release 1.1's RTL, and the
saturation and stored-set runs, the four-state reset run and the proofs of engine mutants 18
and 109 run on release 1.1's RTL and bench in the copy.

Against release 1.0.2
---------------------

.. list-table::
   :header-rows: 1

   * - engine figure
     - release 1.0.2 (93b191c)
     - release 1.1
   * - sign-off setup slack at SS
     - +31.7 ps
     - +31.7 ps
   * - sign-off hold slack at FF
     - +2.28 ps
     - +2.24 ps
   * - flat timing, whole engine, setup SS / hold FF
     - +16.2 / +7.1 ps
     - +16.2 / +5.9 ps
   * - flat timing, stall group, setup SS / hold FF
     - +69.0 / +14.2 ps
     - +69.0 / +14.3 ps
   * - flat timing, broadcast group, setup SS / hold FF
     - +179.8 / +11.3 ps
     - +179.8 / +11.3 ps
   * - skew across the hierarchy, SS / FF
     - 55.7 / 39.6 ps
     - 55.7 / 39.6 ps
   * - static IR drop, VDD / VSS, engine; both levels
     - 1.170 / 1.008%; 1.687 / 1.417%
     - 1.170 / 1.008%; 1.687 / 1.417%
   * - workload power, TT
     - 368.68 mW
     - 368.69 mW
   * - synthesized cells; cell area
     - 46,380; 10,086.4 um2
     - 46,787; 10,091.0 um2
   * - SLVT share, whole engine; hold cells, whole engine
     - 15.7%; 4.97%
     - 15.7%; 4.97%
   * - timing views against flat timing, worst arc
     - +1.8 ps
     - +1.8 ps at 20 ps, +2.0 ps at 30 ps
   * - scan chains 42, 43 and 47
     - 957, 957 and 91 flops
     - 958, 959 and 92 flops

Both hold figures that moved are the same ``act_tdata`` paths into the stream skid, which the
change did not touch. Sign-off and flat timing count the input budgets from the register at the
mean clock arrival, and with the four new flops that register arrives 0.1 ps earlier at
sign-off and 1.4 ps earlier in flat timing (``release_1_1_eco.rst``). The synthesized cell count
is that of the new netlist, which the change stage only reads; the layout gained 48 cells.

The feed-pitch analysis
-----------------------

The grid analysis of the chip's feed points was repeated on the release 1.1 build (the clean
build of f3816dc, whose layout equals this run's), with the engine's power of that run. Fed at
its pins it gave sign-off's drop (1.171% and 1.008% against 1.170% and 1.008%). Both levels
together drop at most 2.579% on VDD at every third crossing of an M8 strap (2.715% on release
1.0) and 2.514% with points every 15 um (2.611%), so the chip's feed rule stands
(``ssa_engine_feed.rst``).
