Release 1.3 sign-off from a clean checkout
==========================================

``make signoff`` ran on a clean checkout of commit ef68717, with an empty build folder, at 8
threads. Commit ef68717 holds the design, scripts and checks of commit e504c86; the one commit
between them changes only the plan and the design review. The run built the tile, release
1.0.2's engine to its finished layout, release 1.1's engine by the change stage in its patched
copy, release 1.2's tile and engine in their copy, and release 1.3's tile and engine in theirs
from release 1.2's finished layouts, by the spare stage. It ran the sign-off command once on
release 1.3's tile and once on its engine, and then the project's 23 checks in release 1.3's copy.
The tile gave ``SIGNOFF PASS``. The engine gave ``SIGNOFF OPEN``, with every check passed but its
power goal, which ``signoff/pending`` lists: 366.47 mW on the workload against the
specification's 350.2 mW. All 23 project checks passed (``signoff: 30 passed, 0 failed`` with
the builds and sign-off runs). ``signoff run --release`` then ran at both levels on the
same build: ``SIGNOFF PASS`` at the tile, and ``SIGNOFF FAIL`` at the engine on the same goal (31 passed,
failed: goals), since a release run allows nothing open.

.. image:: ssa_engine_release_1_3.png
   :width: 320

The picture is release 1.3's finished engine (``make -C build/release_1_3 RELEASE=1.3
LEVEL=ssa_engine picture STAGE=final PICTURE_WIDTH=600``). The spare clusters are too small to
see there; the pictures below show only the macros and the ``spare_*`` cells, highlighted, of
the engine (17 clusters) and of the tile (four clusters), drawn by the same target with
``PICTURE_HIGHLIGHT='spare_*'`` (the tile's at ``PICTURE_WIDTH=400``).

.. image:: ssa_engine_release_1_3_spares.png
   :width: 320

.. image:: ssa_tile_release_1_3_spares.png
   :width: 200

Sign-off
--------

::

    signoff: pass build-ssa_tile                 73 s
    signoff: pass build-ssa_engine              118 s
    signoff: pass build-ssa_engine_1_1          124 s
    signoff: pass build-release_1_2             342 s
    signoff: pass build-release_1_3             169 s
    signoff: pass ssa_tile_1_3                  419 s
    signoff: pass ssa_engine_1_3               1523 s

    signoff run --release:
    SIGNOFF PASS ssa_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ssa_engine (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

    SIGNOFF PASS ssa_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssa_engine (not signed off): 31 passed; open: goals; not applicable: antenna, rebuilt

    OPEN  goals        2 of 3 items passed
            fail power_mw: 366.47 (at most 350.2) [open: release 1.2's workload power misses ...]
    PASS  frozen       9 of 9 items passed                      (tile: 9 of 9)
            note: netlist: frozen.except allows 578 changes     (tile: 68)
            note: logic: frozen.except allows 34 changes        (tile: 4)
            note: clock_tree: frozen.except allows 34 changes   (tile: 4)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others
    PASS  record       18 of 18 items passed                    (tile: 17 of 17)

    ssa_tile figures: power_mw=15.502 setup_slack_ns=0.021414 hold_slack_ns=0.007761 cell_area_um2=3732.5
        cells_added=68 nets_rerouted=19 placed_cells=23577 wire_length_um=92687
    ssa_engine figures: power_mw=366.47 setup_slack_ns=0.04189 hold_slack_ns=0.001469 cell_area_um2=10097
        cells_added=578 nets_rerouted=172 placed_cells=70492 wire_length_um=601482
        synth_cells=47023 timed_endpoints=71374 exceptions=10 excepted_endpoints=232

The pending row's reason was renewed after the run to give release 1.3's figure; its key,
``ssa_engine:goals:power_mw``, is unchanged, and the runs above quote the reason they read.

Both configurations keep, against release 1.2's finished DEF of their level, the ports, the
netlist, the logic, the clock tree, the placement, the pins, the pin order and the outline, with
``except = ["spare_*"]``. The netlist exception allows exactly the pool's cells (68 in the tile,
578 at the top), and the logic and clock-tree exceptions the spare flops with their tie cells.
Sign-off counted no start cell removed, resized or moved. Of the rerouted nets, 16 in the tile
and 136 at the top are the new tie nets; the other 3 in the tile and 36 at the top are existing
nets whose wires the detailed router moved beside the tie wires (three of the top's are clock
leaf nets, ``clknet_leaf_155_clk``, ``clknet_leaf_232_clk`` and ``clknet_leaf_535_clk``), as
``make spare-rerouted`` lists them from release 1.2's and release 1.3's final DEFs of this build
(design review X4)::

    ssa_tile:   nets: 25639 in start, 25655 in final; 3 rerouted, 16 added, 0 removed
    ssa_engine: nets: 77947 in start, 78083 in final; 36 rerouted, 136 added, 0 removed

Both levels kept release 1.2's mutant counts (tile 29 of 30 and 16 of 20, engine 28 of 30 and
19 of 20, the same survivors), coverage stayed at 100%, and the engine's non-sticky ``ACC_SAT``
fault was caught. The bench took 18.6 s at the tile and 20.4 s at the engine by sign-off's
figure, with the power-peak run sharing the machine.

The sign-off DRC draws its windows, and the deck's windows of this run covered the pool as
``make spare-drc-windows SIGNOFF_REPORTS=build/signoff/release_1_3`` reads them (a cell counts
where its origin lies in a window's extent, the median of the clip's layer extents, design
review X7)::

    ssa_tile:   36 windows; 4 of 4 clusters have a cell in one; 65 of 68 spare and tie cells lie in one
    ssa_engine: 219 windows; 14 of 17 clusters have a cell in one; 448 of 578 spare and tie cells lie in one
                clusters c03, c08 and c16 lie in no window, c06 has 6 of its 34 cells in one

Project checks
--------------

Every check ran in release 1.3's copy, on its layouts and sign-off reports::

    PASS outline     die 256.608 x 412.020 um, a rectangle, core inside the die
    PASS scan        14447 scan flops, 0 on no chain, 0 flops without scan        (check-targets, all PASS)
    PASS utilization ssa_tile final.odb 78.5% (3732.5 um2 of cells in a 4755.2 um2 core), band 70 to 80%
    PASS channels    10 channels between 8 tiles, 9.972 to 9.984 um wide, at most 10.0 um
    PASS ssa_tile    2408 SLVT of 23577 cells, 10.2% (at most 32%)
    PASS ssa_engine  3951 SLVT of 70492 cells, 5.6% (at most 32%)
    PASS engine      23215 SLVT of 259108 cells, 9.0% (at most 32%)
    PASS ssa_tile    128.6 um2 of hold repair and 49.7 um2 of other delay cells in 3732.5 um2 of cells, 4.78% (under 7%)
    PASS ssa_engine  333.1 um2 of hold repair and 208.5 um2 of other delay cells in 10097.1 um2 of cells, 5.36% (under 7%)
    PASS engine      1361.7 um2 of hold repair and 606.5 um2 of other delay cells in 39956.9 um2 of cells, 4.93% (under 7%)
    PASS VDD    tile 0.421% + top 1.170% = 1.591% (11.14 mV of 0.70 V), at most 3%
    PASS VSS    tile 0.392% + top 1.008% = 1.401% (9.80 mV of 0.70 V), at most 3%
    flat_timing SS: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 10.4 ps
    flat_timing FF: setup WNS 171.2 ps, TNS 0.0 ps, hold WNS 3.3 ps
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
    handoff at 30 ps, off the tables' grid: ssa_tile SS, TT, FF PASS, worst +0.4 ps;
        ssa_engine SS, TT, FF PASS, worst act_tdata[356] setup, +2.2 ps
    lef_same: PASS, 1652 pins, outline and blockages equal (13303 lines)      engine, flow abstract, against 1.1
    lef_same: PASS, 1652 pins, outline and blockages equal (13319 lines)      engine, hand-off abstract
    lef_same: PASS, 977 pins, outline and blockages equal (7875 lines)        tile, flow abstract, against 1.0.2
    lef_same: PASS, 977 pins, outline and blockages equal (7885 lines)        tile, hand-off abstract
    write_back_missed: saturate fails as it must: ERROR cycle 1289 (914000 ps): after the saturated group ...
    (and the six other ACC_SAT bad designs, each on its own run and line)
    check-acc-sat-faults: PASS
    spares ssa_tile: PASS; spares ssa_engine: PASS
    release_defs: PASS, 5 of 5 DEFs equal their release runs

    signoff: 30 passed, 0 failed

The equivalence check proves release 1.3's final netlists against its RTL, which is release
1.1's. The saturation, stored-set, PE operand and four-state runs and the proofs run on that RTL
and the locked bench in the copy.

The pool
--------

.. list-table:: Spare cells on release 1.3's final layouts
   :header-rows: 1

   * - level
     - clusters
     - spares (gates, flops)
     - tie cells
     - share of cells
     - cell area
     - share of cell area
     - leakage at TT
   * - top
     - 17
     - 442 (408, 34)
     - 136
     - 0.82% (578 of 70,492)
     - 55.8 um\ :sup:`2`
     - 0.55%
     - 0.59 uW
   * - each tile
     - 4
     - 52 (48, 4)
     - 16
     - 0.29% (68 of 23,577)
     - 6.2 um\ :sup:`2`
     - 0.17%
     - 0.07 uW

.. list-table:: Spare and tie cells by kind in the final DEFs (all LVT)
   :header-rows: 1

   * - kind
     - top, per cluster
     - top, 17 clusters
     - tile, per cluster
     - tile, 4 clusters
   * - INVx2
     - 4
     - 68
     - 2
     - 8
   * - BUFx2, BUFx4
     - 2, 2
     - 34, 34
     - 1, 1
     - 4, 4
   * - NAND2x1, NOR2x1
     - 2, 2
     - 34, 34
     - 1, 1
     - 4, 4
   * - AND2x2, OR2x2
     - 2, 2
     - 34, 34
     - 1, 1
     - 4, 4
   * - AND3x1, OR3x1
     - 0, 1
     - 0, 17
     - 1, 1
     - 4, 4
   * - AND4x1, AND5x1
     - 1, 1
     - 17, 17
     - 0, 0
     - 0, 0
   * - AO21x1, AOI21x1
     - 1, 1
     - 17, 17
     - 1, 1
     - 4, 4
   * - AO32x1, XOR2x1
     - 2, 1
     - 34, 17
     - 0, 0
     - 0, 0
   * - SDFHx1 (flop, clock tied)
     - 2
     - 34
     - 1
     - 4
   * - TIELOx1
     - 8
     - 136
     - 4
     - 16
   * - all
     - 34
     - 578
     - 17
     - 68

The reasons for the kinds are in the plan (*Spare cells*). Cell areas are the kit's
LEF sizes of the spare and tie cells in the final DEFs. Leakage is sign-off's own figure: the sum
over the ``spare_*`` instances in the ``power`` check's instance table of the release runs
(``power/instances.tsv``), at TT with every input tied low, 0.579 uW at the top and 0.070 uW in
a tile, with no internal or switching power. ``make check-spares`` gave::

    PASS plan        17 clusters of 26 spares in 15 kinds, reach 100 um, pitch 60 um, TIELOx1_ASAP7_75t_L ties at most 8 inputs
    PASS clusters    17 clusters, each with the plan's spares and at least one TIELOx1_ASAP7_75t_L
    PASS placement   442 spares and 136 tie cells are fixed
    PASS blockages   no spare or tie cell in the 3 placement blockages
    PASS inputs      1054 spare inputs, each on a tie cell of its own cluster
    PASS ties        136 tie cells, at most 8 inputs on a tie net (limit 8)
    PASS outputs     442 spare outputs, none loaded
    PASS reach       14447 registers within 100 um of a cluster holding each kind (largest 81.6 um)
    spares ssa_engine: PASS
    (tile: 4 clusters of 13 spares, 52 spares and 16 tie cells fixed, 112 inputs tied, 52 outputs
     unloaded, 4688 registers within 75 um; spares ssa_tile: PASS)

It read both final databases against the plan: every spare of the plan's kind in its cluster,
every input on a tie cell of its cluster, no output loaded, every spare fixed, none in a
placement blockage, and every register within the reach of a cluster holding each kind.

Mapping trial
-------------

``make spare-map`` mapped two changes onto release 1.3's pool of this build, with no change to
the layout. At the top it took release 1.1's change (29 gates, 4 flops and 15 repair buffers,
the cells added between release 1.0.2's and release 1.1's layouts) at the places where release
1.1's change stage put them. In the tile it took the weight-load control cone of the last row
(the capture register ``gen_row[7].wpipe_q[64]`` and the gates into row 7's shadow clock-gate
enable) as new::

    result ssa_tile: 4 cells, 4 assigned, 2 of them built from two spares, 0 left without, largest distance 53.1 um (_21868_) against a reach of 75 um
    result ssa_engine: 48 cells, 48 assigned, 0 of them built from two spares, 0 left without, largest distance 70.4 um (change_14) against a reach of 100 um

    ssa_engine: spares taken by kind: INVx2 14/68, BUFx2 8/34, BUFx4 7/34, AO32x1 4/34, SDFHx1 4/34, AND2x2 2/34,
        OR2x2 2/34, AND5x1 2/17, NOR2x1 1/34, AND4x1 1/17, OR3x1 1/17, AO21x1 1/17, AOI21x1 1/17
    ssa_engine: longest connection of a mapped cell: 140.6 um (change_27); 5 cells have a connection beyond the reach
        (change_26, change_27, load_slew26927, load_slew26928, load_slew26929)
    ssa_engine: clocks to tap for the spare flops: clk (3), ring_clk (1)
    ssa_tile: AND5x1 _21868_ as AND3(A, B, C), AND3(D, E, X); XNOR2x2 _36031_ as NOR2(A, B), AO21(A, B, X)
    ssa_tile: longest connection of a mapped cell: 59.8 um (_21868_); 0 cells have a connection beyond the reach

Every cell found a spare of its own function within reach of its place, and the tile's two
gates without a kind of their own were built from two spares each. Five of the top change's
cells connect to a cell more than 100 um away, because release 1.1's change itself spans the
die from the ring to the accumulator; such a net would take a spare buffer on its way. The
trial does not route or time the mapped change (design review X1); that is the first part of
the metal-only change stage that a later release would use.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - engine figure
     - release 1.2 (be1ebe3)
     - release 1.3
   * - workload power, TT (tile's own)
     - 366.47 mW (15.50 mW)
     - 366.47 mW (15.50 mW)
   * - sign-off setup slack at SS (tile)
     - +41.9 ps (+21.7 ps)
     - +41.9 ps (+21.4 ps)
   * - sign-off hold slack at FF (tile)
     - +1.82 ps (+7.46 ps)
     - +1.47 ps (+7.76 ps)
   * - flat timing, whole engine, setup SS / hold FF
     - +22.1 / +2.1 ps
     - +22.2 / +3.3 ps
   * - flat timing, stall group, setup SS / hold FF
     - +63.7 / +15.3 ps
     - +63.7 / +15.3 ps
   * - flat timing, broadcast group, setup SS / hold FF
     - +183.4 / +13.2 ps
     - +183.4 / +13.2 ps
   * - skew across the hierarchy, SS / FF
     - 43.6 / 27.0 ps
     - 43.6 / 27.0 ps
   * - static IR drop, VDD / VSS, both levels
     - 1.591 / 1.401%
     - 1.591 / 1.401%
   * - SLVT share, tile; top; whole engine
     - 10.2%; 5.7%; 9.0%
     - 10.2%; 5.6%; 9.0%
   * - delay cells for hold, tile; top; whole engine
     - 4.79%; 5.39%; 4.94%
     - 4.78%; 5.36%; 4.93%
   * - placed cells, top (tile)
     - 69,914 (23,509)
     - 70,492 (23,577)
   * - cell area, top (tile)
     - 10,041 um2 (3,726 um2)
     - 10,097 um2 (3,732 um2)
   * - tile utilization, final
     - 78.4%
     - 78.5%
   * - timing views against flat timing, worst arc, at 20 ps and 30 ps
     - +1.9 ps, +2.2 ps
     - +1.9 ps, +2.2 ps
   * - largest move of a view's table against release 1.2's
     -
     - engine 0.9 ps (SS), 0.6 ps (TT), 0.4 ps (FF); tile 0.2 ps

The engine's sign-off hold at FF fell from +1.82 to +1.47 ps and stays the least margin of the
design, on ``act_tdata`` inputs into the stream skid (``act_tdata[630]`` to
``u_feeder.u_skid.spare_q[630]``). The data path into those registers did not change. Sign-off
counts the input budgets from the register whose clock arrival is nearest the mean
(``at_mean_arrival``): in this run that is ``u_feeder.gen_band[2].u_band.gen_row[6].skew_q[220]``,
clocked at 168.9 ps at FF, where release 1.2's sign-off took ``skew_q[93]``, 0.4 ps later. The
mean moves with any change to the clock wires, and three clock leaf nets were rerouted beside the
tie wires. Flat timing, which needs no reference register, put the whole engine's hold at FF at
+3.3 ps, up from +2.1 ps.

Views
-----

``flow/lib/view_changes.py`` compared release 1.3's Liberty views with release 1.2's of the same
run, every table at every corner (``python3 flow/lib/view_changes.py
build/release_1_2/build/LEVEL/handoff/LEVEL_C.lib build/release_1_3/build/LEVEL/handoff/LEVEL_C.lib``
for each level and corner C). Largest change of each kind, in either direction:

.. list-table::
   :header-rows: 1

   * - tables
     - engine SS
     - engine TT
     - engine FF
     - tile SS, TT, FF
   * - setup
     - 0.9 ps (``act_tdata[924]``)
     - 0.6 ps (``act_tdata[877]``)
     - 0.4 ps (``act_tdata[924]``)
     - 0.0 ps
   * - hold
     - 0.7 ps (``act_tdata[924]``)
     - 0.5 ps (``act_tdata[924]``)
     - 0.3 ps (``act_tdata[924]``)
     - 0.1 ps (``act_in[66]``)
   * - clock to output
     - 0.2 ps (``scan_out[47]``)
     - 0.1 ps (``scan_out[42]``)
     - 0.1 ps (``scan_out[42]``)
     - 0.2 ps (``act_out[218]``)
   * - clock insertion
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The LEF abstracts and the SDC files of both levels are equal byte for byte to release 1.2's.

Power on a run that accumulates
-------------------------------

``make -C build/release_1_3 RELEASE=1.3 -j2 power-peak`` ran on this build's release 1.3
databases, with the layout tool's power trial at TT and the activity of the bench run
``saturate_ports``::

    run +test=saturate_ports: cycles 134609, vectors 132672, words 96, results 96, groups 2
    activity build/power_peak/saturate_ports/bench.vcd at ssa_engine_tb/dut and each tile's scope, typical corner, mW
    tile gen_row[0]/gen_side[0]                       11.399
    tile gen_row[0]/gen_side[1]                       16.082
    tile gen_row[1]/gen_side[0]                       11.399
    tile gen_row[1]/gen_side[1]                       16.571
    tile gen_row[2]/gen_side[0]                       11.399
    tile gen_row[2]/gen_side[1]                       16.558
    tile gen_row[3]/gen_side[0]                       11.399
    tile gen_row[3]/gen_side[1]                       16.303
    tiles                                            111.110
    top logic                                         54.893
    top clock tree                                    11.300
    fakeram7_256x256 x8, Liberty                      31.763
    fakeram7_256x256 x8, estimate 8 mW each           64.000
    fakeram_256x64 x2, Liberty                         7.857
    fakeram_256x64 x2, estimate 3 mW each              6.000
    fakeregfile_128x64 x6, Liberty                    46.366
    fakeregfile_128x64 x6, estimate 4 mW each         24.000
    engine                                           357.289

Sign-off's workload figure of the same build, split by ``make power-units
SIGNOFF_REPORTS=build/signoff/release_1_3`` (the top logic is the top's total less its clock tree
and the SRAMs)::

    total 366.475  clock 11.030  sequential 32.650  combinational 18.211  macro 304.582  mW
    tiles, by their own run                                     8     124.013
    activation SRAMs (256x256), specification estimate          8      64.000
    accumulator SRAMs (128x64)                                  6      46.302
    activation SRAMs (256x256)                                  8      32.377
    accumulator SRAMs (128x64), specification estimate          6      24.000
    clock tree                                                675      10.602
    weight SRAMs (256x64)                                       2       7.889
    weight SRAMs (256x64), specification estimate               2       6.000
    (top logic, the other rows                                          51.292)

The parts against sign-off's workload figures are in the integration notes (*Release 1.3*,
*Power budget*). The run draws less than the workload, 357.29 against 366.47 mW, because its
tiles draw less (111.11 against 124.01 mW); its top logic (54.89 against 51.29 mW) and clock
tree (11.30 against 10.60 mW) draw more. The accumulator SRAMs' Liberty part hardly moves
(46.37 against 46.30 mW), because the kit's model charges every clock edge, accessed or not.

The spare stage
---------------

The stage's own figures in this run, from the layout tool at the end of the stage (its timing
is not sign-off's)::

    ssa_tile   spares: cells_added 68 cells_removed 0 cells_resized 0 cells_moved 0 fill_changed 87 tie_nets 16
               setup_wns_SS 19.0 hold_wns_SS 22.5 setup_wns_FF 102.1 hold_wns_FF 8.0 setup_tns 0.0 utilization 0.784
    ssa_engine spares: cells_added 578 cells_removed 0 cells_resized 0 cells_moved 0 fill_changed 852 tie_nets 136
               setup_wns_SS 33.4 hold_wns_SS 17.0 setup_wns_FF 160.0 hold_wns_FF 6.5 setup_tns 0.0 utilization 0.344

The detailed router ended each level with 0 violations and the antenna check with 0. The
incremental global route of the tie nets reports no overflow figure.

First build
-----------

The first release 1.3 build (commit 164cb16, ``make signoff`` on a clean checkout, stopped after
the project's checks through ``make check-equiv``) placed 28 top clusters on a plain 60 um grid.
It gave ``SIGNOFF PASS`` at the tile and ``SIGNOFF OPEN`` on the power goal alone at the engine,
and every project check that it reached passed; the views moved by up to 1.6 ps at the engine
(``act_tdata[716]`` setup at SS) and 0.1 ps at the tile. Its review (design review X1 to X9)
found clusters far from any register, in the channels' placement blockages and against the
feeder SRAMs' pin edges, which commit e504c86 mended with the cluster rule of the plan. Its
reports were not kept.

Builds of earlier releases
--------------------------

``make check-release-builds`` compared the finished DEFs of releases 1.0.2, 1.1 and 1.2 of this
run with those of their release runs (``runs/release_defs.tsv``)::

    PASS 1.0.2  build/ssa_tile/finish.def equals release 1.1's run, make signoff of 51611ec
    PASS 1.0.2  build/ssa_engine/finish.def equals release 1.1's run, make signoff of 51611ec
    PASS 1.1    build/release_1_1/build/ssa_engine/final.def equals release 1.1's run, make signoff of 51611ec
    PASS 1.2    build/release_1_2/build/ssa_tile/final.def equals release 1.2's run, make signoff of be1ebe3
    PASS 1.2    build/release_1_2/build/ssa_engine/final.def equals release 1.2's run, make signoff of be1ebe3
    release_defs: PASS, 5 of 5 DEFs equal their release runs

Release 1.2's final DEFs at both levels are equal byte for byte to those of release 1.2's
release run, and its views and abstracts were rebuilt beside release 1.3's in this run.

Record
------

``runs/signoff.csv`` was renewed on the same build by whole runs with ``--record``, one at a
time, after the release runs: ``signoff run signoff/ssa_tile_1_3.toml --record`` (``SIGNOFF PASS
ssa_tile: 28 passed``, record not applicable in a recording run) and ``signoff run
signoff/ssa_engine_1_3.toml --record`` (``SIGNOFF OPEN ssa_engine: 30 passed; open: goals``).
The figures that moved against release 1.2's record, all within the record check's 2%::

    ssa_tile    cell_area_um2    3726.23  -> 3732.47
    ssa_tile    hold_slack_ns    0.00746  -> 0.007761
    ssa_tile    power_mw         15.5014  -> 15.5017
    ssa_tile    setup_slack_ns   0.021738 -> 0.021414
    ssa_tile    wire_length_um   92640.6  -> 92687.3
    ssa_engine  cell_area_um2    10041.4  -> 10097.1
    ssa_engine  hold_slack_ns    0.001819 -> 0.001469
    ssa_engine  power_mw         366.469  -> 366.475
    ssa_engine  wire_length_um   600969   -> 601482

A first try renewed the engine's figures with ``--record --only size,slack,routing,power``; that
run counts the top's power without its tiles' runs (``power_mw=242.46``), since the ``levels``
check failed in it (``no run of its own has judged this GDS``), so its file was thrown away and
the whole runs above were made instead. Before the recording runs, the tile was signed off once
more into ``build/signoff/release_1_3/ssa_tile`` on the same build (``SIGNOFF PASS ssa_tile: 29
passed``, the same figures), so that folder now holds that run.

CI (``.ci/run`` with an empty HOME) gave ``ci: 23 passed, 0 failed`` on a clean clone of commit
929aefe, which differs from the release's build only by documents, run records and the picture
target, and again on commit 35952db, which adds this record, the renewed ``runs/signoff.csv``
and ``make spare-rerouted``.
