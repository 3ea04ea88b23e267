One PE at the slow corner
=========================

The design review's finding R7 estimated that the 8 x 8 multiply stage of a PE leaves no margin at
SS with LVT cells. We synthesized and placed one ``ssa_pe`` alone to measure it before fixing the
Vt split, and then synthesized the whole ``ssa_tile``.

Setup
-----

- One ``ssa_pe`` between boundary registers, with the row's activation register and the row's three
  clock gates, so every path of the PE starts and ends at a flip-flop.
- SS corner (0.63 V, 100 C), NLDM libraries. Flip-flops and clock gates are LVT. Logic is LVT alone,
  or LVT and SLVT where the table says so.
- Clock of 709 ps, 21 ps setup uncertainty, 5% late derate on cells and nets, ideal clocks.
- The PE was floorplanned at 60% utilization, placed, and timed with parasitics estimated from the
  placement. No repair or clock tree was run, so the figures below are what synthesis delivers.
- The tile was synthesized with input delays of 30% of the period on ``act_in``, ``wgt_in`` and
  ``psum_in``, 25% on ``stall``, and output delays of 70%, and with zero clock latency, because the
  top clocks each tile early by its insertion delay.

Without the zero latency, synthesis lets input paths start earlier by its own estimate of the tile's
clock tree (about 126 ps), and it built the ``psum_in`` adder as a ripple-carry chain that misses by
155 ps once the ports are timed against the register clock. The tile's synthesis constraints must
therefore give the clock latency explicitly.

Multiply stage
--------------

At the default area-and-timing balance, synthesis spends all spare time on area, so the stage lands
on the clock. With LVT alone the placed PE missed by 12 ps on the multiply path:

::

   Startpoint: u_pe.opa_q[1]      Endpoint: u_pe.prod_q[14]
     88.3    88.3 ^ u_pe.opa_q[1]/QN   (DFFHQNx1_ASAP7_75t_L)
     35.2   123.4 ^ _0742_/Y           (OA22x2_ASAP7_75t_L)    partial-product select
     42.7   166.1 v _0743_/Y           (XNOR2x2_ASAP7_75t_L)   Booth negate
     ...    (seven full adders of the reduction tree)
     34.5   546.1 v _0790_/Y           (MAJx2_ASAP7_75t_L)     final carry chain
     16.9   681.5 ^ _0832_/Y           (NOR2x1_ASAP7_75t_L)    zero force
                    669.5  data required time
                    -12.0  slack (VIOLATED)

The final adder is a ripple of majority cells, chosen for area. When synthesis aims at 85% of the
period, the same stage is built with a faster final adder and meets with 105 ps to spare, all LVT.
The worst path of the PE then moves to the 24-bit partial-sum adder (+94.5 ps). A period sweep with
LVT alone closed the multiply stage at about 531 ps, so the stage needs no SLVT and no split.

.. list-table:: PE alone, placed
   :header-rows: 1

   * - build
     - Vt
     - cells
     - SLVT
     - area (um2)
     - worst slack (ps)
     - multiply stage (ps)
   * - balanced, 709 ps
     - LVT
     - 517
     - 0
     - 88.7
     - -12.0
     - -12.0
   * - balanced, 709 ps
     - LVT, SLVT
     - 507
     - 38 (7.5%)
     - 87.1
     - -5.8
     - +10.7
   * - aim 85%, 709 ps
     - LVT
     - 542
     - 0
     - 90.6
     - +94.5
     - +104.6
   * - built for 580 ps, timed at 709 ps
     - LVT
     - 558
     - 0
     - 91.9
     - +132.8
     -

Every build has 173 flip-flops and five clock gates. Without the 5% derate the balanced LVT build
meets by 20.4 ps, which confirms that the derate is applied.

Because the stage meets, the multiplier stays in one stage and the PE latency is unchanged. A
vector in ``act_q`` of array row r in cycle T reaches that row's ``psum_q`` in cycle T+3.

Whole tile
----------

.. list-table:: ``ssa_tile``, COLS = 6, after synthesis
   :header-rows: 1

   * - build
     - Vt
     - cells
     - flip-flops
     - clock gates
     - area (um2)
     - SLVT
     - worst slack (ps)
   * - balanced
     - LVT
     - 19,104
     - 4,688
     - 120
     - 3,052.6
     - 0
     - -33.4
   * - balanced
     - LVT, SLVT
     - 18,500
     - 4,688
     - 120
     - 2,998.8
     - 1,919 (10.4%)
     - -31.1
   * - aim 85%
     - LVT
     - 21,167
     - 4,688
     - 120
     - 3,211.8
     - 0
     - +47.2
   * - aim 85%
     - LVT, SLVT
     - 20,238
     - 4,688
     - 120
     - 3,144.8
     - 3,098 (15.3%)
     - +68.4

All 120 instantiated clock gates are kept (three per row and two per PE). The LVT build at 85% aim
was also placed at 70% utilization. Its worst placed slack is +60.8 ps, on ``stall`` through one
unbuffered inverter of fanout 103 into the shadow-register gate enables, which repair will buffer.

The tile is smaller than planned. 21,200 cells and 3,212 um2 compare with the plan's 36,000 cells
and 4,400 um2, so the tile outline at 72% shrinks from about 78 x 78 um to about 67 x 67 um before
scan flip-flops, the clock tree and hold buffers are added.

Vt plan
-------

- The tile is synthesized with LVT logic alone and an aim of 85% of the period. This costs 5% of
  area against the balanced build and leaves about 47 ps after synthesis.
- SLVT is kept out of synthesis. The balanced build with SLVT used 10 to 15% SLVT cells to save
  2% of area, which spends the cap where LVT already meets.
- SLVT is left to repair after placement and clock tree synthesis, mainly for the ``stall``
  distribution and the ``act_q`` broadcast, which cross the tile.
- Scan flip-flops (SDFH) add about 12 ps of setup and 1.5 ps of clock-to-output against DFFHQN at
  SS, so the margin above must also cover the scan swap.

Not checked
-----------

- No clock tree, routing or extraction was run, and the tile was timed with ideal clocks.
- Hold was not analysed.
- The scan swap was estimated from the library, not run.
