Release 1.2 sign-off from a clean checkout
==========================================

``make signoff`` ran on a clean checkout of commit be1ebe3, with an empty build folder, at 8
threads. It built the tile, release 1.0.2's engine to its finished layout, release 1.1's engine by
the change stage in its patched copy, and release 1.2's tile and engine in their own copy, ran
the sign-off command once on release 1.2's tile and once on its engine, and then the project's 21
checks in release 1.2's copy. The tile gave ``SIGNOFF PASS``. The engine gave ``SIGNOFF OPEN``,
with every check passed but its power goal, which ``signoff/pending`` lists: 366.47 mW on the
workload against the specification's 350.2 mW. All 21 project checks passed (``signoff: 27 passed, 0 failed`` with the builds and sign-off runs). ``signoff run --release`` then ran at
both levels on the same build: ``SIGNOFF PASS`` at the tile, and ``SIGNOFF FAIL`` at the engine on the same goal (31 passed, failed: goals), since a release run allows nothing open. The run took 86 minutes.

.. image:: ssa_engine_release_1_2.png
   :width: 320

The builds repeat exactly. Release 1.0.2's finished engine DEF and release 1.1's final engine DEF
of this run equal byte for byte those of release 1.1's sign-off run (``release_1_1.rst``), and
release 1.2's DEFs and Liberty views at both levels equal those of the working build on which
``runs/signoff.csv`` was recorded (``power_recovery.rst``).

Sign-off
--------

::

    signoff: pass build-ssa_tile                 49 s
    signoff: pass build-ssa_engine               83 s
    signoff: pass build-ssa_engine_1_1          114 s
    signoff: pass build-release_1_2             269 s
    signoff: pass ssa_tile_1_2                  315 s
    signoff: pass ssa_engine_1_2               1180 s

    signoff run --release:
    SIGNOFF PASS ssa_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ssa_engine (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

    SIGNOFF PASS ssa_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssa_engine (not signed off): 31 passed; open: goals; not applicable: antenna, rebuilt

    OPEN  goals        2 of 3 items passed
            fail power_mw: 366.47 (at most 350.2) [open: release 1.2's workload power misses ...]
    PASS  frozen       4 of 4 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others

    ssa_tile figures: power_mw=15.501 setup_slack_ns=0.021738 hold_slack_ns=0.00746 cell_area_um2=3726.2
    ssa_engine figures: power_mw=366.47 setup_slack_ns=0.04189 hold_slack_ns=0.001819 cell_area_um2=10041
        synth_cells=47023 timed_endpoints=71374 exceptions=10 excepted_endpoints=232

The tile met its own goal of 15.65 mW with 15.50 mW. Both levels kept release 1.1's mutant
counts (tile 29 of 30 and 16 of 20, engine 28 of 30 and 19 of 20, the same survivors), coverage
stayed at 100%, and the engine's non-sticky ``ACC_SAT`` fault was caught. The bench took 14.8 s
at the tile and 17.0 s at the engine by sign-off's figure.

Project checks
--------------

Every check ran in release 1.2's copy, on its layouts and sign-off reports::

    PASS channels    10 channels between 8 tiles, 9.972 to 9.984 um wide, at most 10.0 um
    PASS engine      23215 SLVT of 257986 cells, 9.0% (at most 32%)
    PASS ssa_engine  333.1 um2 of hold repair and 208.5 um2 of other delay cells in 10041.4 um2 of cells, 5.39% (under 7%)
    PASS engine      1361.7 um2 of hold repair and 606.5 um2 of other delay cells in 39851.2 um2 of cells, 4.94% (under 7%)
    PASS VDD    tile 0.421% + top 1.170% = 1.591% (11.14 mV of 0.70 V), at most 3%
    PASS VSS    tile 0.392% + top 1.008% = 1.401% (9.80 mV of 0.70 V), at most 3%
    flat_timing SS: setup WNS 22.1 ps, TNS 0.0 ps, hold WNS 10.9 ps
    flat_timing FF: setup WNS 170.0 ps, TNS 0.0 ps, hold WNS 2.1 ps
    flat_timing SS: group stall setup slack 63.7 ps; broadcast 183.4 ps
    flat_timing FF: group stall hold slack 15.3 ps; broadcast 13.2 ps
    skew_hier SS clk: 51881 clock pins (22 SRAM), arrival 277.1 to 320.8 ps, skew 43.6 ps (limit 120)
    skew_hier FF clk: 51881 clock pins (22 SRAM), arrival 162.1 to 189.2 ps, skew 27.0 ps (limit 120)
    ssa_engine scan_shift: PASS, 48 chains over 1236 cycles
    netlist xprop_reset: 400 clk cycles after both resets, 0 unknown on the core outputs, 0 on ring_out
    bench_run saturate_ports: PASS
    bench_run stored_sets: PASS
    pe_operands: 558002 zero-operand holds checked in 384 PEs
    proof row_start_valid: PASS; proof space_low_reset: PASS; proof engine_18: PASS; proof engine_109: PASS
    equiv ssa_tile: PASS; equiv ssa_engine: PASS
    handoff ssa_tile liberty SS, TT, FF: PASS, 3893 arcs of 973 ports within -2 to +2 ps; worst act_out[166] clock-to-output, +0.5 ps
    handoff ssa_engine liberty SS, TT, FF: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst act_tdata[356] setup, +1.9 ps
    handoff at 30 ps, off the tables' grid: ssa_tile SS, TT, FF PASS, worst act_out[194] clock-to-output, +0.4 ps;
        ssa_engine SS, TT, FF PASS, worst act_tdata[356] setup, +2.2 ps
    lef_same: PASS, 1652 pins, outline and blockages equal (13303 lines)      engine, flow abstract, against 1.1
    lef_same: PASS, 1652 pins, outline and blockages equal (13319 lines)      engine, hand-off abstract
    lef_same: PASS, 977 pins, outline and blockages equal (7875 lines)        tile, flow abstract, against 1.0.2
    lef_same: PASS, 977 pins, outline and blockages equal (7885 lines)        tile, hand-off abstract
    write_back_missed: saturate fails as it must: ERROR cycle 1289 (914000 ps): after the saturated group ...
    (and the six other ACC_SAT bad designs, each on its own run and line)
    check-acc-sat-faults: PASS

    signoff: 27 passed, 0 failed

The equivalence check proves release 1.2's final netlists against its RTL, which is release
1.1's, and the saturation, stored-set, PE operand and four-state runs and the proofs run on that
RTL and the locked bench in the copy.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - engine figure
     - release 1.1 (51611ec)
     - release 1.2
   * - workload power, TT (tile's own)
     - 368.69 mW (15.83 mW)
     - 366.47 mW (15.50 mW)
   * - sign-off setup slack at SS (tile)
     - +31.7 ps (+12.2 ps)
     - +41.9 ps (+21.7 ps)
   * - sign-off hold slack at FF (tile)
     - +2.24 ps (+8.0 ps)
     - +1.82 ps (+7.5 ps)
   * - flat timing, whole engine, setup SS / hold FF
     - +16.2 / +5.9 ps
     - +22.1 / +2.1 ps
   * - flat timing, stall group, setup SS / hold FF
     - +69.0 / +14.3 ps
     - +63.7 / +15.3 ps
   * - flat timing, broadcast group, setup SS / hold FF
     - +179.8 / +11.3 ps
     - +183.4 / +13.2 ps
   * - skew across the hierarchy, SS / FF
     - 55.7 / 39.6 ps
     - 43.6 / 27.0 ps
   * - static IR drop, VDD / VSS, both levels
     - 1.687 / 1.417%
     - 1.591 / 1.401%
   * - SLVT share, tile; whole engine
     - 19.2%; 15.7%
     - 10.2%; 9.0%
   * - delay cells for hold, top; whole engine
     - 5.49%; 4.97%
     - 5.39%; 4.94%
   * - synthesized cells; cell area, top
     - 46,787; 10,091 um2
     - 47,023; 10,041 um2
   * - timing views against flat timing, worst arc, at 20 ps and 30 ps
     - +1.8 ps, +2.0 ps
     - +1.9 ps, +2.2 ps

The engine's hold at FF, +1.82 ps on ``act_tdata`` into the stream skid, is again the least
margin of the design, and flat timing's whole-engine hold fell from +5.9 to +2.1 ps. The top was
built again around the new tiles, whose input hold tables moved (``doc/integration.rst``), and
its routed ECO repaired hold against sign-off's reference register as in release 1.0.2. The
power split and the trials behind this release are in ``power_recovery.rst``.
