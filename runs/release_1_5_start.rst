Release 1.4's layouts timed at 667 ps
=====================================

Release 1.5 is the 667 ps grade of release 1.4's function. Before any change, we timed release
1.4's finished layouts of the clean build of commit 2099c8e with release 1.5's constraints: the
core clock at 667 ps, the ring crossings bounded to 667 ps and the engine's scan ports given
67 ps outside, with the SS and FF corners, derates and uncertainties unchanged. Nothing was
rebuilt, and every run used the SPEF files that the views stage of that build wrote. Each level
was timed three ways:

- the tile alone, from its finished database, with the tile's SDC;
- the engine top from its finished database, with the tile as its Liberty view, as sign-off
  times the top;
- the flat engine in the flat timer (top netlist, the tile's netlist in each of the eight tiles,
  SPEF by instance), in the flat check's session.

Runs
----

The scripts are ``flow/lib/grade_paths.tcl`` (the layout tool, one level and corner a session),
``flow/lib/grade_flat.tcl`` (the flat timer) and ``flow/lib/grade_ends.tcl``, which both source
to list every endpoint below a slack with its clock latencies, CRPR, cell count, wire delay,
fan-out and distance. ``flow/lib/grade_classes.py`` sorts the lists into classes by start and
end names and prints the tables below. The layout tool reads the SPEF before the SDC, as
sign-off does, so the port budgets count from the extracted tree, and it runs with the project's
layout hooks, which time each input of a gate alone as sign-off does. Without the hooks, the
same session read the tile at -20.0 ps over 341 endpoints and the top at -8.6 ps over 5.

All runs were made from the working checkout at 1d5e40b with the new scripts, with ``CLEAN``
standing for release 1.4's build folder of the clean build of 2099c8e and ``OUT`` for a scratch
folder outside the checkout::

    make -f flow/grade.mk grade-paths GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/667
    make -f flow/grade.mk grade-paths GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/709 GRADE_CONSTRAINTS=constraints
    make -f flow/grade.mk grade-flat GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/667
    make -f flow/grade.mk grade-flat GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/709 GRADE_CONSTRAINTS=constraints
    make -f flow/grade.mk grade-paths GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/667_near GRADE_SLACK=60 GRADE_CORNERS=SS
    make -f flow/grade.mk grade-flat GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/667_near GRADE_SLACK=60 GRADE_CORNERS=SS
    make -f flow/grade.mk grade-paths GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/667_all GRADE_SLACK=2000 \
        GRADE_CORNERS=SS GRADE_LEVELS=ssa_engine
    make -f flow/grade.mk grade-paths GRADE_LAYOUT=CLEAN GRADE_OUT=OUT/667_hold GRADE_SLACK=12 GRADE_CORNERS=FF

We also ran the project's flat check on the same files at 667 ps::

    make -f checks/checks_b.mk check-flat-timing FLAT_TOP_NETLIST=CLEAN/ssa_engine/final.v \
        FLAT_TILE_NETLIST=CLEAN/ssa_tile/final.v FLAT_TOP_SPEF=CLEAN/ssa_engine/ssa_engine_SS.spef \
        FLAT_TILE_SPEF=CLEAN/ssa_tile/ssa_tile_SS.spef \
        FLAT_SDC=constraints/release_1_5/ssa_engine_func.sdc CHECKS_B=OUT/flat

The check passes its fixed inputs to both corners, so its FF run read the SS files. The two
corners' files come from the same extraction and differ in 131 of 659,069 lines at the tile and
29 of 2,322,003 at the top, in the fourth significant digit. ``grade-flat`` reads each corner's
own files.

Slack
-----

Setup is at SS and hold at FF. Slack and TNS are in ps, from ``grade-paths`` (tile and top) and
``grade-flat`` (flat engine) into OUT/667 and OUT/709.

.. list-table::
   :header-rows: 1

   * - timing
     - setup WNS, 709
     - setup WNS, 667
     - TNS, 667
     - failing ends, 667
     - hold WNS, 709 and 667
   * - tile alone
     - +13.8
     - -19.8
     - -2158.2
     - 329
     - +8.0
   * - engine top, tile as Liberty
     - +38.7
     - -3.3
     - -3.7
     - 2
     - +5.2
   * - flat engine
     - +22.2
     - -19.8
     - -15796.6
     - 2386
     - +1.8

The flat run at 709 ps gives the figures of release 1.4's sign-off record (+22.2 ps and +1.8 ps).
From the tile's port paths the period change costs 70% of 42 ps (inputs) or 30% (outputs), and
the other paths lose the whole 42 ps, so the tile's worst path at 709 ps (an output, +13.8 ps)
is not its worst at 667 ps.

The flat check passed at 667 ps::

    flat_timing SS: setup WNS -19.8 ps, TNS -15796.6 ps, hold WNS 10.1 ps
    flat_timing SS: group stall setup slack 21.8 ps over 11838 endpoints
    flat_timing SS: group broadcast setup slack 141.4 ps over 4480 endpoints
    flat_timing SS: PASS

It judged only its stall and broadcast groups and the tiles' stall pins, and printed the engine's
own WNS without judging it. The check now judges the engine's worst setup and hold slack too, and
on the same files it fails::

    flat_timing SS: setup WNS -19.8 ps, TNS -15796.6 ps, hold WNS 10.1 ps
    flat_timing SS: FAIL (engine setup)
    flat_timing FF: PASS

Failing classes
---------------

Clock is the capture latency less the launch latency plus CRPR, in ps. A port path launches or
captures at the reference register of its budget.

.. list-table:: Tile alone, SS, 667 ps (grade-paths into OUT/667)
   :header-rows: 1

   * - class
     - worst
     - ends
     - worst path
     - cause
   * - multiplier, operand to product
     - -19.8
     - 108
     - ``gen_row[4].gen_col[5].u_pe.opa_q[2]$_DFF_P_/QN`` to ``gen_row[4].gen_col[5].u_pe.prod_q[12]$_DFF_P_/D``
     - 16 cells of the Booth multiplier, and clock -22.7: the operand registers sit behind the
       operand clock gate, which adds about 35 ps after its leaf, and the product register
       behind the pipe gate higher in the tree (launch 168.7, capture 138.4)
   * - partial-sum adder, row to row
     - -18.5
     - 191
     - ``gen_row[2].gen_col[3].u_pe.psum_q[0]$_DFF_P_/QN`` to ``gen_row[3].gen_col[3].u_pe.psum_q[23]$_DFF_P_/D``
     - logic depth, 19 cells, with 2.0 ps of wire and clock -7.3
   * - first-row partial-sum adder
     - -10.5
     - 30
     - ``psum_in[73]`` to ``gen_row[0].gen_col[3].u_pe.psum_q[23]$_DFF_P_/D``
     - the same 19-cell adder behind psum_in's input budget (30%, 200.1 ps), and clock -32.4
       from the budget's reference register

.. list-table:: Engine top with the tile as Liberty, SS, 667 ps (grade-paths into OUT/667)
   :header-rows: 1

   * - class
     - worst
     - ends
     - worst path
     - cause
   * - accumulator overflow
     - -3.3
     - 1
     - ``u_accum.stage2_sum[153]$_DFFE_PP_/QN`` to ``u_accum.stage3_overflow[6]$_DFFE_PP_/D``
     - logic depth, 17 cells, clock -7.6
   * - metal change on spare cells
     - -0.5
     - 1
     - ``u_ring.u_core_port.cfg_word[5]$_DFFE_PP_/QN`` to ``u_sequencer.config_error_q$_DFFE_PP_/D``
     - release 1.4's change: all 7 cells are spares (AND5x1, AND4x1 and others), with 38.3 ps of
       wire between the clusters and cells of up to 107 ps at output slews of 130 to 147 ps

.. list-table:: Flat engine, SS, 667 ps (grade-flat into OUT/667)
   :header-rows: 1

   * - class
     - worst
     - ends
     - worst path
   * - tile: multiplier, operand to product
     - -19.8
     - 864
     - ``gen_row[1].gen_side[0].u_tile/gen_row[4].gen_col[5].u_pe.opa_q[2]$_DFF_P_/QN`` to ``.../u_pe.prod_q[12]$_DFF_P_/D``
   * - tile: partial-sum adder, row to row
     - -18.5
     - 1520
     - ``gen_row[0].gen_side[0].u_tile/gen_row[2].gen_col[3].u_pe.psum_q[0]$_DFF_P_/QN`` to ``.../gen_row[3].gen_col[3].u_pe.psum_q[23]$_DFF_P_/D``
   * - accumulator overflow
     - -3.2
     - 1
     - as at the top
   * - metal change on spare cells
     - -0.4
     - 1
     - as at the top

Every failing path in the flat engine belongs to one of these four classes, with the same causes
as above. The tile's paths fail in all eight tiles alike, 298 endpoints in each. The first row
does not fail in the flat engine. Its path from the tile above (last row's ``psum_q`` to the
first row's ``psum_q``) has +57.1 ps there, and +56.7 ps at the top, where the tile's view holds
it, so its failure in the tile alone comes from the 30% budget alone.

Paths near the limit
--------------------

The lists under 60 ps (OUT/667_near, top and flat) and under 2000 ps (OUT/667_all, top only)
place the classes that do not fail. Slack is in ps at SS and 667 ps, at the top with the tile as
Liberty, and in the flat engine where it differs.

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - worst path
     - note
   * - accumulator, stage 3 total
     - +2.6
     - ``u_accum.read_q[160]$_DFFE_PP_/QN`` to ``u_accum.stage3_total[190]$_DFFE_PP_/D``
     - 166 ends under 60 ps, the overflow's adder
   * - ready output
     - +4.3 (flat +39.5)
     - ``u_loader.u_skid.ready_q$_DFF_P_/QN`` to ``wgt_tready``
     - see the timers' difference below
   * - res_tready into the result path
     - +4.7 (flat +6.9)
     - ``res_tready`` to ``u_accum.u_fifo.out_q[36]$_DFFE_PP_/D``
     - 389 ends, fan-out 20, clock -52.0: the budget counts from a reference register at 320 ps
       and the FIFO captures at 268 ps
   * - loader and sequencer
     - +4.9
     - ``u_sequencer.scheduled_q[1]$_DFFE_PP_/QN`` to ``u_loader.head_q[3]$_DFF_P_/D``
     - 14 to 15 cells
   * - core reset fan-out
     - +13.7
     - ``rst_q$_DFF_P_/QN`` to ``u_loader.u_skid.head_q[99]$_DFFE_PP_/D``
     - 32 ps of wire
   * - stall fan-out
     - +21.8
     - ``stall_q_band[2]$_DFF_P_/QN`` to ``u_feeder.gen_band[2].u_band.gen_row[7].skew_q[11]$_DFFE_PP_/D``
     - the flat check's stall group
   * - SRAM outputs into the feeder
     - +158.8
     - ``u_feeder.gen_band[0].u_band.gen_bank[0].u_sram.u_macro/rd_out[51]`` to ``...capture_q[0][51]$_DFFE_PP_/D``
     -
   * - ring crossing into clk
     - +498.1
     - ``u_ring.u_shifter.update_word[17]$_DFFE_PP_/QN`` to ``u_ring.u_core_port.cfg_word[17]$_DFFE_PP_/D``
     - against the 667 ps bound; clk to ring_clk has +487.2

In the tile alone, the outputs have +1.2 ps (``gen_row[2].act_q[20]`` to ``act_out[88]``). A
session of the flat timer on the tile alone with the same netlist, SPEF and SDC, which we did not
keep as a script, read +19.1 ps on that path and -19.8 ps over 328 ends in all.

Clock latency and skew
----------------------

Insertion delay is taken midway between each clock pin's early and late arrival, as the port
budgets take it, in ps:

.. list-table::
   :header-rows: 1

   * - timing and sinks
     - count
     - SS min
     - SS mean
     - SS max
     - FF mean
   * - tile alone, registers
     - 4688
     - 146.9
     - 152.6
     - 159.8
     - 89.3
   * - top, tiles' clock pins
     - 8
     - 151.5
     - 154.8
     - 158.0
     - 94.2
   * - top, registers
     - 14359
     - 282.4
     - 296.9
     - 307.1
     - 179.8
   * - top, activation SRAMs
     - 8
     - 277.3
     - 286.7
     - 290.8
     - 170.1
   * - top, weight SRAMs
     - 2
     - 288.7
     - 289.9
     - 291.1
     - 174.0
   * - top, accumulator SRAMs
     - 6
     - 308.5
     - 315.0
     - 320.8
     - 184.6
   * - flat, registers in the tiles
     - 37504
     - 283.4
     - 293.1
     - 304.5
     - 176.6
   * - ring_clk registers
     - 96
     - 91.0
     - 94.6
     - 106.1
     - 59.5

The top's tree reaches the tiles' clock pins about 142 ps before its own registers, and the
tiles' own trees bring their registers to 3.8 ps before the top's mean in the flat engine. The
tile alone reads 14.3 ps more insertion delay than its registers get in the flat engine (154.8
plus 152.6 against 293.1). We did not trace that difference. The tile's SDC puts its BUFx2
driving cell on the clock port too. With the early and late derates, the clock spans 132.4 to
174.8 ps in the tile alone and 141.4 to 341.4 ps at the top (tile pins to the accumulator
SRAMs' read clock), and CRPR gives back 7.6 to 36.8 ps on the failing paths.

Hold
----

Hold does not move with the period. At FF it is +8.0 ps in the tile alone (the scan stitch from
``gen_row[0].gen_col[2].u_pe.prod_q[9]`` to ``opw_q[4]/SI``), +5.2 ps at the top and +1.8 ps in
the flat engine, at both 709 and 667 ps. The top and the flat engine have the same worst path,
``act_tdata[145]`` to ``u_feeder.u_skid.spare_q[145]$_DFFE_PP_``, 3.4 ps apart. Hold at SS is
+22.5 ps in the tile, +13.3 ps at the top and +10.1 ps flat. Of the hold ends under 12 ps
(OUT/667_hold), 252 of 275 in the tile and 2036 of 2437 at the top are scan stitches, and 400 at
the top are stream inputs. No class fails hold.

What each class needs
---------------------

The flow repairs setup to 10 ps past zero, so each figure below is the failing slack plus that
margin:

- multiplier, operand to product: 30 ps. The clock takes 22.7 ps of the path, so balancing the
  operand gate's branch against the product register's would give back most of that, and the
  rest must come from the multiplier.
- partial-sum adder, row to row: 29 ps from logic depth (19 cells, little wire, balanced
  clocks).
- first-row adder behind psum_in: 21 ps of budget. The engine gives the path +57 ps, so psum_in
  can take 26% of the period outside (173.4 ps) instead of 30% without a logic change.
- accumulator overflow and stage 3 total: 13 ps. 20 of their ends lie within 10 ps of failing,
  and 166 within 60 ps.
- metal change on spare cells: 11 ps. Release 1.5's new layout synthesizes the change with the
  rest of the top instead of wiring it on spares.
- res_tready, the ready outputs, the loader and the sequencer: 5 to 6 ps each, to keep the
  10 ps margin. res_tready loses 52 ps to where the result FIFO sits in the tree.

The layout tool and the flat timer differ on output budgets that count from a reference
register. The layout tool captures at that register's early arrival and gives CRPR, and the flat
timer, which is OpenSTA as in sign-off, at its late arrival. The difference is 17.9 ps on the
tile's ``act_out[88]`` and 35.2 ps on the top's ``wgt_tready``. Inputs agree within 2.2 ps.

What was not run
----------------

We did not run sign-off, and we timed only the functional mode. The scan shift constraints, the
typical corner, the SRAM and tile views' own minimum periods, and electrical limits (slew,
capacitance, fan-out) at 667 ps were not checked. No parasitics were extracted afresh, and no
change was tried on any class. The near-limit tables come from the lists under 60 ps (tile, top
and flat) and under 2000 ps (top only). Hold was listed under 12 ps at FF for the tile and the
top, and only the worst hold slack was read from the flat engine.
