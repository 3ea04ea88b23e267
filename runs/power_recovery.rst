Release 1.2 power recovery
==========================

Release 1.2 recovers power at release 1.1's clock, constraints, function, outline and pins. This
record measures where release 1.1's power goes, gives the trials that chose the measures, and
the result.

Release 1.1's power
-------------------

The figures are those of the sign-off runs of ``make signoff`` on commit 51611ec
(``runs/release_1_1.rst``), at TT on the workload run. Sign-off's figures by kind, in mW:

.. list-table::
   :header-rows: 1

   * - level
     - total
     - clock
     - sequential
     - combinational
     - macro
     - internal
     - switching
     - leakage
   * - ``ssa_tile``
     - 15.830
     - 2.857
     - 8.078
     - 4.895
     - 0
     - 10.302
     - 5.446
     - 0.082
   * - ``ssa_engine``
     - 368.690
     - 10.449
     - 32.890
     - 18.121
     - 307.229
     - 123.857
     - 22.005
     - 2.189

At the top, macro power is the eight tiles (8 x 15.830 mW from the tile's own run) and the 16
SRAMs, whose 180.6 mW are 86.6 mW from their Liberty at the workload's activity and 94.0 mW of the
specification's estimates. Internal, switching and leakage cover the top's own cells and the
SRAMs' Liberty part only.

``flow/lib/power_units.py`` splits each run's per-instance power (the power check's
``instances.tsv``) by unit (``make power-units`` runs it on a sign-off folder). A register
belongs to the unit of its name. A cell of logic counts to the unit of the registers, macro pins
or ports whose data it feeds, shared evenly where several units read it, and the search goes on
through delay cells. Clock tree buffers, clock gates and delay cells are units of their own.
The unit totals add up to sign-off's figure.

The tile (15.830 mW):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - total (mW)
   * - PE sum registers
     - 1152
     - 2.404
     - 0.421
     - 0.005
     - 2.830
   * - multipliers
     - 8211
     - 1.188
     - 1.024
     - 0.012
     - 2.224
   * - PE product registers
     - 816
     - 1.602
     - 0.244
     - 0.003
     - 1.849
   * - clock tree
     - 157
     - 0.550
     - 1.001
     - 0.001
     - 1.552
   * - PE operand registers
     - 960
     - 1.121
     - 0.188
     - 0.022
     - 1.331
   * - clock gates
     - 120
     - 0.443
     - 0.855
     - 0.007
     - 1.305
   * - sum adders
     - 4048
     - 0.620
     - 0.600
     - 0.012
     - 1.231
   * - weight pipe registers
     - 528
     - 1.082
     - 0.096
     - 0.001
     - 1.180
   * - activation row registers
     - 272
     - 0.632
     - 0.068
     - 0.007
     - 0.708
   * - hold buffers
     - 2921
     - 0.203
     - 0.333
     - 0.002
     - 0.538
   * - port logic
     - 740
     - 0.160
     - 0.278
     - 0.005
     - 0.443
   * - clock gate enables
     - 690
     - 0.058
     - 0.117
     - 0.001
     - 0.176
   * - operand select and Booth encode
     - 935
     - 0.047
     - 0.103
     - 0.001
     - 0.151
   * - weight shadow registers
     - 480
     - 0.140
     - 0.002
     - 0.001
     - 0.144
   * - weight pipe logic
     - 242
     - 0.011
     - 0.054
     - 0.000
     - 0.065
   * - weight capture logic
     - 690
     - 0.011
     - 0.053
     - 0.000
     - 0.064
   * - weight active registers
     - 480
     - 0.027
     - 0.007
     - 0.001
     - 0.035
   * - other logic (scan path and enable)
     - 108
     - 0.001
     - 0.001
     - 0.001
     - 0.003
   * - activation row logic
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000

The engine (368.690 mW). Each SRAM kind has its Liberty part and the specification's estimate
apart:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - internal
     - switching
     - leakage
     - total (mW)
   * - tiles, by their own run
     - 8
     - 0.000
     - 0.000
     - 0.000
     - 126.638
   * - activation SRAMs (256x256), specification estimate
     - 8
     - 0.000
     - 0.000
     - 0.000
     - 64.000
   * - accumulator SRAMs (128x64)
     - 6
     - 45.529
     - 0.000
     - 0.773
     - 46.302
   * - activation SRAMs (256x256)
     - 8
     - 30.490
     - 0.879
     - 1.031
     - 32.400
   * - accumulator SRAMs (128x64), specification estimate
     - 6
     - 0.000
     - 0.000
     - 0.000
     - 24.000
   * - feeder skew registers
     - 4896
     - 11.134
     - 1.034
     - 0.013
     - 12.181
   * - clock tree
     - 913
     - 2.810
     - 7.210
     - 0.001
     - 10.021
   * - weight SRAMs (256x64)
     - 2
     - 7.593
     - 0.038
     - 0.258
     - 7.889
   * - feeder capture and slot line
     - 9670
     - 6.196
     - 1.374
     - 0.016
     - 7.585
   * - activation stream skid
     - 6898
     - 5.450
     - 1.569
     - 0.014
     - 7.032
   * - weight SRAMs (256x64), specification estimate
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 6.000
   * - feeder skew logic
     - 13389
     - 2.123
     - 3.277
     - 0.017
     - 5.417
   * - accumulator registers
     - 1926
     - 4.020
     - 0.251
     - 0.005
     - 4.276
   * - result FIFO
     - 4529
     - 2.852
     - 0.666
     - 0.013
     - 3.532
   * - SRAM inputs
     - 3033
     - 0.777
     - 2.524
     - 0.005
     - 3.306
   * - weight loader
     - 3218
     - 2.223
     - 0.422
     - 0.005
     - 2.650
   * - hold buffers
     - 9021
     - 0.829
     - 0.941
     - 0.005
     - 1.775
   * - tile inputs
     - 1980
     - 0.362
     - 0.954
     - 0.004
     - 1.320
   * - accumulator logic
     - 5537
     - 0.440
     - 0.521
     - 0.008
     - 0.968
   * - sequencer, reset and stall
     - 1623
     - 0.764
     - 0.046
     - 0.003
     - 0.813
   * - port logic
     - 836
     - 0.113
     - 0.266
     - 0.001
     - 0.380
   * - configuration ring
     - 557
     - 0.137
     - 0.003
     - 0.001
     - 0.141
   * - other logic (scan path and enable)
     - 1969
     - 0.017
     - 0.031
     - 0.016
     - 0.064

Most of the logic's power is in registers, and most of a register's is its clock pin. The top
has no clock gate, so its 14,447 flops clock every cycle. The registers that have an enable hold
through AO32 cells (10,800 of them), and many of those enables are seldom true on the workload.
From the sign-off run's activity, per cycle of ``clk``:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - clock edges
     - changes
   * - feeder skew (``skew_q``)
     - 4,896
     - 1.00
     - 0.150
   * - feeder capture (``capture_q``)
     - 2,048
     - 1.00
     - 0.079
   * - skid spare (``u_skid.spare_q``)
     - 1,025
     - 1.00
     - 0.157
   * - TLAST flags (``last_q``)
     - 512
     - 1.00
     - 0.000
   * - accumulator read and catch (``read_q``, ``catch_q``)
     - 768
     - 1.00
     - 0.000
   * - PE sums (``psum_q``)
     - 1,152 a tile
     - 0.86
     - 0.157
   * - PE products (``prod_q``)
     - 768 a tile
     - 0.86
     - 0.130
   * - PE operand weight (``opw_q``)
     - 576 a tile
     - 0.48
     - 0.004
   * - PE operand activation (``opa_q``)
     - 384 a tile
     - 0.48
     - 0.121

The workload never reads or writes the accumulator SRAMs (its groups have one pass, so results
are pushed without a write-back), yet their Liberty part is 46.3 mW. The kit's model charges
1.345 pJ on each edge of each clock pin, whatever the enables do, so all of it is clock energy.

How the trials were judged
--------------------------

Each measure was tried on a copy of the flow and judged after the clock tree by the layout
tool's power at TT (``make power-trial STAGE=cts``). The tool plays the ports of the bench's
workload run, a VCD that the simulator writes from the release's RTL (``make
build/power/workload.vcd``), through the level's netlist, so a new netlist gets the same test.
On release 1.1's tile (the finished database of release 1.0.2, the same layout) this gave
16.00 mW against sign-off's 15.83 mW. At the top it leaves the tiles out and counts the SRAMs'
Liberty part. The same trial on one layout gives the same figure, but two runs of the flow with
settings that should not matter came out up to 0.2 mW apart at the tile, so gains below that
were not counted.

Trials
------

The tile, release 1.0.2's synthesized netlist unless noted, after the clock tree:

.. list-table::
   :header-rows: 1

   * - trial
     - power (mW)
     - setup, hold (ps)
     - outcome
   * - release 1.0.2's flow
     - 16.045
     - +1.1, +6.1
     - reference
   * - RVT allowed in layout (repair chooses it)
     - 15.480
     - +0.7, +3.1
     - the abstract gains RVT blockages
   * - the same with leaf clusters of 40 and a 60 ps slew
     - 15.813
     - +0.7, +6.0
     - worse
   * - the same with BUFx4 and BUFx6f only, BUFx8 root
     - 15.646
     - +1.5, +6.0
     - worse
   * - the same with leaf clusters of 16
     - 15.673
     - +0.7, +6.0
     - worse
   * - the same with 12 ps of skew
     - 15.830
     - +2.6, +6.0
     - worse
   * - RVT and recovery of cells with slack to RVT
     - 15.379
     - +1.1, +3.1
     - the abstract gains RVT blockages
   * - the same with a 3 ps hold margin
     - 15.381
     - +1.9, +3.1
     - no gain
   * - the same with placement and repair priced on power
     - 15.195
     - +2.0, +6.1
     - the abstract gains RVT blockages
   * - the same with ICGs barred from SLVT
     - 15.156
     - +0.2, +5.5
     - within the spread
   * - the same with cells with slack one size down
     - 15.173
     - -21.5, -0.2
     - breaks setup
   * - synthesis priced on power (a new netlist)
     - 16.024
     - +3.5, +6.2
     - no gain, 16 ps short by synthesis' estimate
   * - SLVT to LVT recovery only
     - 15.756
     - +1.2, +5.9
     - taken
   * - SLVT to LVT recovery and power-priced placement
     - 15.677
     - +1.0, +6.1
     - taken

A whole tile built with the RVT, recovery and power-priced placement settings gave 15.05 mW by
sign-off's power check (``--only power``), but its abstract then has RVTN and RVTP blockages that
release 1.0.2's has not, and ``lef_same.py`` fails on it. Both abstracts must stay as they are,
so RVT was left out.

The top, after the clock tree (its own cells and the SRAMs' Liberty part; logic is the
sequential, combinational and clock groups):

.. list-table::
   :header-rows: 1

   * - trial
     - power (mW)
     - logic (mW)
     - outcome
   * - release 1.0.2's flow
     - 142.550
     - 56.1
     - reference
   * - clock gates from enables, ICGx1, at most 7 bits a gate (1,989 gates)
     - 132.592
     - 52.4
     - the flow hung 8 SRAMs on gated clock leaves, fixed
   * - synthesis priced on the workload's power (880 gates)
     - 135.762
     - 49.6
     - clock gates taken
   * - gates of 8 to 32 bits, not priced (458 gates)
     - 136.016
     - 49.8
     - close to the priced netlist
   * - priced, RVT allowed in layout
     - 134.454
     - 48.3
     - the abstract gains RVT blockages
   * - the same with recovery to RVT
     - 134.004
     - 47.9
     - the abstract gains RVT blockages
   * - the same with gates of 16 to 64 bits
     - 133.674
     - 47.5
     - the abstract gains RVT blockages
   * - priced, gates of 16 to 64 bits, SLVT to LVT recovery, power-priced placement
     - 134.845
     - 48.6
     - built as release 1.2's first engine, see below

The first clock-gate trial failed sign-off's gate-level runs on its final netlist: the flow hung
each SRAM's clock on the nearest leaf buffer of its clock, which was now often behind a register
clock gate, and sign-off's equivalence check named the 8 SRAM clock pins. The flow now takes
only leaves with no clock gate above them (``flow/ssa_engine/clock.tcl``). The synthesized
netlist of that trial passed sign-off's gate-level runs, and eqcheck proved release 1.2's
synthesized engine equal to its RTL without hints.

Clock gates at the top and the hold budget
------------------------------------------

The first release 1.2 engine was built with the last set above. It passed every sign-off check
but its power goal (``signoff run signoff/ssa_engine_1_2.toml``: 30 passed, goals failed at
358.27 mW), and the project's hold-cell check failed::

    FAIL ssa_engine  1099.0 um2 of hold repair and 229.8 um2 of other delay cells in 9231.2 um2 of cells, 14.39% (under 7%)
    FAIL engine      2127.7 um2 of hold repair and 627.8 um2 of other delay cells in 39041.0 um2 of cells, 7.06% (under 7%)

The top's delay cells went from 9,016 to 20,120. Traced from each chain of delay cells to the pins
that it feeds, most of the new ones sit on scan inputs between flops behind different clock
gates, on the feeder's capture and skew registers, and on the ports' paths into the stream skid.
A gated branch of the tree ends later than the SRAM clocks, the ports' reference register and
the ungated flops that feed it, and the repair pads every such path. Two reviews of the changed
plan found the same (design review, W1).

We then tried to keep the gates within the hold budget, each trial routed and repaired
(``eco`` stage). Power is the layout tool's for the top at TT on the workload, and the share is
the top's delay cells over its cell area, both from the routed database:

.. list-table::
   :header-rows: 1

   * - top
     - power (mW)
     - delay cells
     - share
   * - release 1.0.2's flow
     - 144.371
     - 9,016
     - 5.49%
   * - all enables gated, 16 to 64 bits, recovery and power-priced placement (first build)
     - 137.057
     - 20,120
     - 14.38%
   * - gates up to 1,024 bits, scan chains ordered by clock gate
     - 135.669
     - 13,995
     - 10.18%
   * - the same with 20 ps of skew
     - not run
     - 15,222
     - 11.23%
   * - the same, skew registers left ungated
     - not run
     - 14,664
     - 10.27%
   * - skids left ungated
     - 135.400
     - 12,718
     - 9.35%
   * - skids and capture registers left ungated
     - 139.427
     - 12,340
     - 8.64%
   * - skids, capture and skew registers left ungated
     - 141.644
     - 12,246
     - 8.05%
   * - no gates, recovery, power-priced placement, chains by gate
     - 145.032
     - 11,349
     - 7.02%
   * - no gates, recovery, chains by gate
     - 145.175
     - 9,444
     - 5.91%
   * - all enables gated, without power-priced placement
     - 136.187
     - 15,955
     - 12.02%
   * - the same with the tree evened out after it is built
     - 136.013
     - 16,129
     - 12.07%
   * - the same with a 2 ps hold margin after the tree
     - 136.358
     - 16,212
     - 12.18%
   * - skids left ungated, without power-priced placement
     - 136.635
     - 14,239
     - 10.51%
   * - the same with the tree evened out
     - 136.656
     - 14,993
     - 11.02%
   * - the same with a 2 ps hold margin
     - 136.588
     - 14,218
     - 10.47%
   * - only the accumulator, FIFO, loader and sequencer gated
     - 142.309
     - 12,679
     - 8.34%

Every trial with clock gates at the top stays over 7%, and the trials without gates show that the
top's own recovery and power-priced placement gain nothing measurable there, while the pricing
adds about 1,900 delay cells. Trials that differ only in settings that should not matter spread
by about 1.5 points of share and 1 mW at the top. Release 1.2 therefore keeps release 1.1's
settings at the top, with the pins placed from release 1.1's abstract, and recovers power in the
tiles.

Result
------

Release 1.2's figures are those of ``make signoff`` on a clean checkout of commit be1ebe3
(``release_1_2.rst``), split by ``make power-units`` against release 1.1's run. By kind, in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - tile, 1.1
     - tile, 1.2
     - engine, 1.1
     - engine, 1.2
   * - total
     - 15.830
     - 15.501
     - 368.690
     - 366.469
   * - clock
     - 2.857
     - 2.875
     - 10.449
     - 11.029
   * - sequential
     - 8.078
     - 7.886
     - 32.890
     - 32.650
   * - combinational
     - 4.895
     - 4.741
     - 18.121
     - 18.210
   * - macro (tiles and SRAMs)
     - 0
     - 0
     - 307.229
     - 304.580
   * - internal
     - 10.302
     - 10.069
     - 123.857
     - 124.122
   * - switching
     - 5.446
     - 5.382
     - 22.005
     - 22.154
   * - leakage
     - 0.082
     - 0.050
     - 2.189
     - 2.181

The tile by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (mW)
     - release 1.2 (mW)
     - change
   * - PE sum registers
     - 2.830
     - 2.783
     - -0.047
   * - multipliers
     - 2.224
     - 2.181
     - -0.043
   * - PE product registers
     - 1.849
     - 1.830
     - -0.019
   * - clock tree
     - 1.552
     - 1.614
     - +0.062
   * - PE operand registers
     - 1.331
     - 1.251
     - -0.080
   * - clock gates
     - 1.305
     - 1.261
     - -0.044
   * - sum adders
     - 1.231
     - 1.227
     - -0.004
   * - weight pipe registers
     - 1.180
     - 1.177
     - -0.003
   * - activation row registers
     - 0.708
     - 0.665
     - -0.043
   * - hold buffers
     - 0.538
     - 0.585
     - +0.047
   * - port logic
     - 0.443
     - 0.308
     - -0.135
   * - clock gate enables
     - 0.176
     - 0.166
     - -0.010
   * - operand select and Booth encode
     - 0.151
     - 0.141
     - -0.010
   * - weight shadow registers
     - 0.144
     - 0.144
     - +0.000
   * - weight pipe logic
     - 0.065
     - 0.065
     - +0.000
   * - weight capture logic
     - 0.064
     - 0.063
     - -0.001
   * - weight active registers
     - 0.035
     - 0.036
     - +0.001
   * - other logic (scan path and enable)
     - 0.003
     - 0.004
     - +0.001
   * - activation row logic
     - 0.000
     - 0.000
     - +0.000


The engine by unit (the SRAMs' parts are unchanged):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (mW)
     - release 1.2 (mW)
     - change
   * - tiles, by their own run
     - 126.638
     - 124.011
     - -2.627
   * - activation SRAMs (256x256), specification estimate
     - 64.000
     - 64.000
     - +0.000
   * - accumulator SRAMs (128x64)
     - 46.302
     - 46.302
     - +0.000
   * - activation SRAMs (256x256)
     - 32.400
     - 32.377
     - -0.023
   * - accumulator SRAMs (128x64), specification estimate
     - 24.000
     - 24.000
     - +0.000
   * - feeder skew registers
     - 12.181
     - 12.022
     - -0.159
   * - clock tree
     - 10.021
     - 10.601
     - +0.580
   * - weight SRAMs (256x64)
     - 7.889
     - 7.889
     - +0.000
   * - feeder capture and slot line
     - 7.585
     - 7.579
     - -0.006
   * - activation stream skid
     - 7.032
     - 7.020
     - -0.012
   * - weight SRAMs (256x64), specification estimate
     - 6.000
     - 6.000
     - +0.000
   * - feeder skew logic
     - 5.417
     - 5.384
     - -0.033
   * - accumulator registers
     - 4.276
     - 4.242
     - -0.034
   * - result FIFO
     - 3.532
     - 3.497
     - -0.035
   * - SRAM inputs
     - 3.306
     - 3.457
     - +0.151
   * - weight loader
     - 2.650
     - 2.656
     - +0.006
   * - hold buffers
     - 1.775
     - 1.639
     - -0.136
   * - tile inputs
     - 1.320
     - 1.295
     - -0.025
   * - accumulator logic
     - 0.968
     - 1.083
     - +0.115
   * - sequencer, reset and stall
     - 0.813
     - 0.810
     - -0.003
   * - port logic
     - 0.380
     - 0.401
     - +0.021
   * - configuration ring
     - 0.141
     - 0.138
     - -0.003
   * - other logic (scan path and enable)
     - 0.064
     - 0.065
     - +0.001


.. list-table::
   :header-rows: 1

   * - figure
     - tile, 1.1
     - tile, 1.2
     - engine, 1.1
     - engine, 1.2
   * - cells placed; cell area (sign-off)
     - 23,553; 3,727 um2
     - 23,509; 3,726 um2
     - 70,675; 10,091 um2
     - 69,914; 10,041 um2
   * - clock tree buffers; clock gates; registers
     - 157; 120; 4,688
     - 167; 120; 4,688
     - 913; 0; 14,447
     - 675; 0; 14,447
   * - setup slack SS; hold slack FF (sign-off)
     - +12.2 ps; +8.0 ps
     - +21.7 ps; +7.5 ps
     - +31.7 ps; +2.24 ps
     - +41.9 ps; +1.82 ps
   * - SLVT share of cells
     - 19.2%
     - 10.2%
     - 6.2% top, 15.7% whole
     - 5.7% top, 9.0% whole
   * - delay cells for hold, share of cell area
     - 4.79%
     - 4.79%
     - 5.49% top, 4.97% whole
     - 5.39% top, 4.94% whole
   * - IR drop, VDD / VSS
     - 0.517 / 0.408%
     - 0.421 / 0.392%
     - 1.170 / 1.008%
     - 1.170 / 1.008%

The tile saves 0.33 mW (2.1%), mostly in its registers and logic, from cells now LVT (SLVT cells
fell from 19.2% to 10.2% of the tile's cells) and shorter busy nets; its clock tree spends a
little more. Its leakage at TT fell by 39%, but leakage is 0.3% of its power. The top, built
again with release 1.1's settings around the new tiles, came out 0.41 mW higher than release
1.1's, within the top's spread between builds, with 238 fewer clock buffers but 0.58 mW more
clock power. The engine saves 2.22 mW (0.6%), against the 18.5 mW that the goal asks.

What limits it: the engine's logic power is mostly registers that the workload keeps busy. The
top's registers can only be gated at a cost in hold cells over the budget; RVT would change
both abstracts; and the largest single item that could move, the accumulator SRAMs' clock
energy while the workload never uses them, rests on the kit's SRAM model. The setup slack that
the tile and the engine gained (+9.5 ps and +10.2 ps) is not spent: the tile's recovery stops at
the setup margin after the tree, and routing then found more slack.
