Runs
====

Each row is a run that decided something, with its record. Slack is in ps, setup at SS and hold
at FF. Overflow is the global router's final figure, and DRC counts the router's violations, or
the sign-off decks' markers outside the kit's stock rules where the decks ran.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``ssa_tile``, first routed build
     - ``ssa_tile_flow.rst``
     - detailed route
     - -1.6
     - 0
     - +8.2
     - not recorded
     - 0
     - not recorded
   * - ``ssa_tile``, routed with a 10 ps setup margin
     - ``ssa_tile_flow.rst``
     - GDS and views
     - +10.6
     - 0
     - +8.3
     - 0
     - 0
     - 5,058 die, 3,727 cells
   * - ``ssa_tile`` sign-off, logic, timing and layout
     - ``ssa_tile_signoff.rst``
     - sign-off, power and IR not run
     - +12.2
     - 0
     - +8.0
     -
     - 0
     - 5,058 die, 3,727 cells
   * - ``ssa_tile`` sign-off, DRC and LVS
     - ``ssa_tile_signoff.rst``
     - sign-off decks
     -
     -
     -
     -
     - 0
     - 5,058 die
   * - ``ssa_engine``, first placement and tree
     - ``ssa_engine_place.rst``
     - clock tree
     - +14.3
     - 0
     - +5.6
     - not run
     -
     - 105,730 die
   * - ``ssa_engine``, first global and detailed route
     - ``ssa_engine_route.rst``
     - detailed route
     -
     -
     -
     - 38 edges
     - 124
     - 105,730 die
   * - ``ssa_engine``, routed with tile-edge keep-outs and two-row via stacks
     - ``ssa_engine_route.rst``
     - GDS and views
     - +35.1
     - 0
     - +4.6
     - 0
     - 0
     - 105,730 die, 10,146 cells
   * - ``ssa_engine`` sign-off of that build, logic, timing, layout, power and IR
     - ``ssa_engine_route.rst``
     - sign-off, IR 13.2% / 9.1% fails
     - +40.9
     - 0
     - +3.4
     -
     -
     - 105,730 die
   * - ``ssa_engine``, grid rework with full stacks over the SRAMs (``make signoff`` of af4a642)
     - ``ssa_engine_grid.rst``
     - sign-off, DRC fails (54 markers)
     - +28.4
     - 0
     - +5.8
     - 0
     - 54
     - 105,728 die
   * - ``ssa_engine``, seven-row stacks, whole run with ``--record``
     - ``ssa_engine_grid.rst``
     - sign-off, all but levels pass
     - +31.4
     - 0
     - +4.2
     - 0
     - 0
     - 105,728 die, 10,223 cells
   * - ``ssa_tile``, ``make signoff`` of 5de4a10
     - ``ssa_engine_signoff.rst``
     - SIGNOFF PASS, release PASS
     - +12.2
     - 0
     - +8.0
     - 0
     - 0
     - 5,058 die, 3,727 cells
   * - ``ssa_engine``, ``make signoff`` of 5de4a10
     - ``ssa_engine_signoff.rst``
     - SIGNOFF PASS, release PASS
     - +31.4
     - 0
     - +4.2
     - 0
     - 0
     - 105,728 die, 10,223 cells
   * - ``ssa_engine`` on the tile's rebuilt views, timing checks
     - ``handoff_views.rst``
     - sign-off ``slack`` PASS, rest of the run not recorded
     - +38.2
     - 0
     - +5.0
     - not recorded
     - not run
     - not recorded
   * - both levels, joint inputs off in every stage of the flow (not taken)
     - ``handoff_views.rst``
     - finish, sign-off timing checks and flat timing; flat hold -0.3 ps at SS
     - +26.1 tile, +42.8 engine
     - 0
     - +7.9 tile, +4.7 engine
     - not recorded
     - not run
     - not recorded
   * - ``ssa_engine`` release 1.0, grid analysis with the chip's feed points on the M9 straps
     - ``ssa_engine_feed.rst``
     - grid analysis on the routed DEF, both levels within 3% at every third M8 crossing or every
       15 um
     -
     -
     -
     -
     -
     - 105,728 die
   * - ``ssa_tile``, ``make signoff`` of 9b23b50 (release 1.0.1)
     - ``release_1_0_1.rst``
     - SIGNOFF PASS, release PASS
     - +12.2
     - 0
     - +8.0
     - 0
     - 0
     - 5,058 die, 3,727 cells
   * - ``ssa_engine``, ``make signoff`` of 9b23b50 (release 1.0.1)
     - ``release_1_0_1.rst``
     - SIGNOFF PASS, release PASS; project checks 15 passed, 2 failed
     - +38.2
     - 0
     - +5.0
     - 0
     - 0
     - 105,728 die, 10,106 cells
   * - ``ssa_engine`` bench, stream startup at every lead (``make check-stored-sets`` of 4110d94)
     - ``stored_sets.rst``
     - bench run on the RTL, PASS
     -
     -
     -
     -
     -
     -
   * - ``ssa_engine`` mutants with the read-bank phase predicted (sign-off mutation run of 3bd0487)
     - ``bench.rst``
     - lock, design, bench, coverage and mutants PASS, 28 of 30 caught, mutant 92 caught
     -
     -
     -
     -
     -
     -
   * - both levels, views with setup and hold tables timed again (rebuild of f5167a7, ``make check-handoff-all``)
     - ``handoff_tables.rst``
     - views within 0.7 ps (tile) and 1.7 ps (engine) of flat timing at SS, TT and FF
     - +20.1
     - 0
     - +7.1
     -
     -
     - 105,728 die
   * - ``ssa_engine``, ``make signoff`` of 367106c
     - ``accum_floorplan.rst``
     - SIGNOFF PASS at both levels, floorplan target check failed (accumulator SRAM 1), stopped
     -
     -
     -
     -
     -
     - 105,728 die
   * - ``ssa_engine``, accumulator SRAM 0 at the west end (trial A)
     - ``accum_floorplan.rst``
     - finish stage, floorplan target check failed (SRAM 0)
     - +41.3
     - 0
     - +7.5
     -
     -
     - 105,728 die
   * - ``ssa_engine``, accumulator SRAM 1 in MY (trial B, cd91589)
     - ``accum_floorplan.rst``
     - finish stage, floorplan target check passed
     - +26.2
     - 0
     - +7.1
     -
     -
     - 105,728 die
   * - ``ssa_engine``, ``make signoff`` of cd91589
     - ``ssa_engine_port_hold.rst``
     - SIGNOFF FAIL at the engine, hold at FF -2.3 ps on ``act_tdata`` ports, stopped
     - +31.7
     - 0
     - -2.3
     -
     -
     - 105,728 die
   * - ``ssa_engine``, input hold repaired in the routed ECO (sign-off timing run ``so_eco``)
     - ``ssa_engine_port_hold.rst``
     - sign-off ``slack`` PASS, 36 of 36
     -
     - 0
     - +2.3
     -
     -
     - 105,728 die
   * - ``ssa_tile``, ``make signoff`` of 93b191c (release 1.0.2)
     - ``release_1_0_2.rst``
     - SIGNOFF PASS, release PASS
     - +12.2
     - 0
     - +8.0
     - 0
     - 0
     - 5,058 die, 3,727 cells
   * - ``ssa_engine``, ``make signoff`` of 93b191c (release 1.0.2)
     - ``release_1_0_2.rst``
     - SIGNOFF PASS, release PASS; project checks 18 passed, 0 failed
     - +31.7
     - 0
     - +2.3
     - 0
     - 0
     - 105,728 die, 10,086 cells
   * - ``ssa_engine`` release 1.1 bench with ``ACC_SAT`` (sign-off bench, coverage, faults and mutation runs of 3104de9)
     - ``acc_sat_bench.rst``
     - bench 15 of 15, coverage 100%, fault caught, 28 of 30 and 19 of 20 mutants caught
     -
     -
     -
     -
     -
     -
   * - ``ssa_engine`` release 1.1 change stage, sign-off ``--only logic,timing,layout`` of f74b085
     - ``release_1_1_eco.rst``
     - change stage; 20 groups pass, ``frozen`` 7 of 7
     - +31.7
     - 0
     - +2.24
     - not recorded (incremental route)
     - 0
     - 105,728 die, 10,091 cells
   * - ``make signoff`` of f3816dc (release 1.1, first run)
     - ``release_1_1.rst``
     - tile SIGNOFF PASS; engine SIGNOFF FAIL on ``record`` (232 excepted endpoints, 228 recorded); project checks 20 passed
     - +31.7
     - 0
     - +2.24
     - not recorded (incremental route)
     - 0
     - 105,728 die, 10,091 cells
   * - ``make signoff`` of 51611ec (release 1.1)
     - ``release_1_1.rst``
     - SIGNOFF PASS at both levels, release PASS at both; project checks 20 passed, 0 failed
     - +31.7
     - 0
     - +2.24
     - not recorded (incremental route)
     - 0
     - 105,728 die, 10,091 cells
   * - ``ssa_tile`` release 1.2 working build (SLVT to LVT recovery, power-priced placement), whole sign-off with ``--record``
     - ``power_recovery.rst``
     - GDS and views; SIGNOFF PASS, 15.50 mW
     - +21.7
     - 0
     - +7.46
     - 1 track on 1 edge
     - 0
     - 5,058 die, 3,726 cells
   * - ``ssa_engine`` release 1.2 first build (clock gates at the top), whole sign-off
     - ``power_recovery.rst``
     - GDS and views; SIGNOFF FAIL on ``goals`` (358.27 mW); ``make check-hold`` FAIL (14.39% of the top's cell area)
     - +30.9
     - 0
     - +6.51
     - not recorded
     - 0
     - 105,728 die, 9,231 cells
   * - top clock-gate trials, 16 routed builds
     - ``power_recovery.rst``
     - routed ECO; delay cells 8.05% to 12.18% of the top's cell area with gates, 5.91% without
     - +14.6 to +46.4 (layout tool)
     - 0
     - +2.4 to +7.9 (layout tool)
     - not recorded
     - not run
     - not recorded
   * - ``ssa_engine`` release 1.2 working build (release 1.1's settings at the top), whole sign-off with ``--record``
     - ``power_recovery.rst``
     - GDS and views; SIGNOFF OPEN on ``goals`` (366.47 mW against 350.2 mW)
     - +41.9
     - 0
     - +1.82
     - 5 tracks on 5 edges (release 1.0.2: 5)
     - 0
     - 105,728 die, 10,041 cells
   * - ``make signoff`` of be1ebe3 (release 1.2)
     - ``release_1_2.rst``
     - tile SIGNOFF PASS, engine SIGNOFF OPEN on ``goals`` (366.47 mW); project checks 21 passed, 0 failed; release runs tile PASS, engine FAIL on the same goal
     - +41.9
     - 0
     - +1.82
     - 5 tracks on 5 edges
     - 0
     - 105,728 die, 10,041 cells
   * - ``make signoff`` of 164cb16 (release 1.3 first build, 28 top spare clusters on a plain grid), stopped after ``make check-equiv``
     - ``release_1_3.rst``
     - tile SIGNOFF PASS, engine SIGNOFF OPEN on ``goals``; project checks through ``make check-equiv`` passed; views moved up to 1.6 ps
     - not recorded
     - 0
     - not recorded
     - not reported
     - 0
     - 105,728 die
   * - ``make signoff`` of ef68717 (release 1.3)
     - ``release_1_3.rst``
     - tile SIGNOFF PASS, engine SIGNOFF OPEN on ``goals`` (366.47 mW); project checks 23 passed, 0 failed; release runs tile PASS, engine FAIL on the same goal
     - +41.9
     - 0
     - +1.47
     - not reported (incremental route of the tie nets)
     - 0
     - 105,728 die, 10,097 cells
   * - first release 1.4 build in the working checkout: whole sign-off runs of the engine (before the tile had its own run), recording runs of both levels, and DRC with seed 1
     - ``release_1_4.rst`` at 09d580a
     - engine: every check passed but levels and goals, which a run of the tile clears; recording runs tile SIGNOFF PASS, engine SIGNOFF OPEN on ``goals`` (366.49 mW); DRC seed 1 passed
     - +41.8
     - 0
     - +1.50
     - not reported (incremental route of the changed nets)
     - 0
     - 105,728 die, 10,097 cells
   * - ``make signoff`` of 81b233e (release 1.4, first build)
     - ``release_1_4.rst`` at 09d580a
     - tile SIGNOFF PASS, engine SIGNOFF OPEN on ``goals`` (366.49 mW); project checks 26 passed, 0 failed; release runs tile PASS, engine FAIL on the same goal; the bench run ``clear_throughput``, added afterwards, failed on its RTL and netlists (2 slots lost)
     - +41.8
     - 0
     - +1.50
     - not reported (incremental route of the changed nets)
     - 0
     - 105,728 die, 10,097 cells
   * - working checkout, release 1.4 with the pass decision's fix: metal stage builds, recording runs of both levels, DRC with seed 1
     - ``release_1_4.rst``
     - first build of the fix -26.3 ps in the stage's timing (an AND4 placed 94 um away); with AND5 serving as AND4 +33.4 ps in the stage; a tap rule at the start's loads stopped the stage (not kept); recording runs tile SIGNOFF PASS, engine SIGNOFF OPEN on ``goals``; DRC seed 1 passed
     - +41.8
     - 0
     - +1.83
     - not reported (incremental route of the changed nets)
     - 0
     - 105,728 die, 10,097 cells
   * - ``make signoff`` of 2099c8e (release 1.4)
     - ``release_1_4.rst``
     - tile SIGNOFF PASS, engine SIGNOFF OPEN on ``goals`` (366.49 mW); project checks 27 passed, 0 failed; release runs tile PASS, engine FAIL on the same goal
     - +41.8
     - 0
     - +1.83
     - not reported (incremental route of the changed nets)
     - 0
     - 105,728 die, 10,097 cells
   * - release 1.4's finished layouts timed at 667 ps (``make -f flow/grade.mk grade-paths``, ``grade-flat``)
     - ``release_1_5_start.rst``
     - timing only, on the views' parasitics: tile -19.8 ps over 329 ends, top -3.3 ps over 2, flat engine -19.8 ps over 2,386, in five classes
     - -19.8
     - -15,797 (flat)
     - +1.8 (flat)
     - not run
     - not run
     - 105,728 die, 10,097 cells
   * - release 1.5 first layout at 667 ps, release 1.2's settings, tile sized for 72%; partial sign-off runs
     - ``release_1_5.rst``
     - GDS and views; slack passed at both levels; ``frozen`` failed on the outline at both levels (tile 71.604 x 73.440 um)
     - +13.9 (flow, engine)
     - 0
     - +5.5 (flow)
     - 1 track on 1 edge
     - 0
     - 108,490 die
   * - release 1.5 with the tile's core fixed; partial sign-off runs
     - ``release_1_5.rst``
     - tile passed every check run (setup +22.5, hold +7.5, 16.72 mW); engine hold at FF -0.4 ps on ``act_tdata[549]`` into the stream skid
     - +22.5 (tile)
     - 0
     - -0.4
     - 1 track on 1 edge
     - 0
     - 105,728 die
   * - release 1.5 with the input hold budgets counted 6 ps early: whole sign-off runs with ``--record`` of both levels in the working checkout
     - ``release_1_5.rst``
     - tile SIGNOFF PASS; engine 30 passed, ``goals`` failed on release 1.4's stale pending row only (385.33 mW against 397.4)
     - +21.9
     - 0
     - +6.26
     - 1 track on 1 edge
     - 0
     - 105,728 die, 10,260 cells
   * - ``make signoff`` of 6003a14 (release 1.5)
     - ``release_1_5.rst``
     - tile and engine SIGNOFF PASS; project checks 26 passed, ``check-targets`` failed on the tile's start utilization (73.0%, listed); ten checks run again in the same build after the disk filled, all passed; release runs PASS at both levels
     - +21.9
     - 0
     - +6.26
     - 1 track on 1 edge
     - 0
     - 105,728 die, 10,260 cells
   * - ``make signoff`` of 8e52457 (release 1.5, the start check apart and CI's gate on the finished layouts)
     - ``release_1_5_checks.rst``
     - tile and engine SIGNOFF PASS; project checks 27 passed, ``check-start`` failed on the tile's start utilization (73.0%, listed), ``check-targets`` passed; final DEFs hash as in the first sign-off
     - +21.9
     - 0
     - +6.26
     - 1 track on 1 edge
     - 0
     - 105,728 die, 10,260 cells
