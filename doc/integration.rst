Integration notes
=================

``ssa_engine`` is delivered as an ASAP7 hard macro that the chip places 64 times. Each copy is a
rectangle of 256.608 x 412.020 um with its signal pins on all four edges, its supplies on M9
straps, a core clock (``clk``, 709 ps) and an asynchronous configuration ring clock
(``ring_clk``, 5 ns). It holds eight hardened ``ssa_tile`` partitions and 16 SRAMs of the kit.
The ports and their behaviour are in the interface specification. These notes give what the chip
needs to place, power, clock, time and test the macro.

Unless a figure says otherwise, it comes from the ``make signoff`` run of commit 5de4a10 on a
clean checkout (``runs/ssa_engine_signoff.rst``): the sign-off command's reports of both levels
and the project's checks in that run, the hand-off check (``make check-handoff-all``) among them.

Release 1.5
-----------

Release 1.5 is the 1.50 GHz grade (interface specification, *Speed grades*): release 1.4's
function, synthesized and laid out again at both levels for a 667 ps core period at SS, 0.63 V
and 100 C, in release 1.4's outline and with its pins, pin order and SRAM places. Release 1.4
stays the 1.41 GHz grade. A chip that places the 1.50 GHz grade takes every view of the engine
and of the tile again, except the LEF abstracts.

Figures in this section come from ``make signoff`` of commit 6003a14 on a clean checkout
(``runs/release_1_5.rst``).

What the chip takes
~~~~~~~~~~~~~~~~~~~

- the engine's GDS, with the tiles merged, from ``build/release_1_5/build/ssa_engine/handoff/``.
  Both levels were placed and routed anew, so no layer was compared with release 1.4's;
- the engine's final netlist and its SPEF at SS and FF;
- the engine's Liberty views at SS, TT and FF, timed for 667 ps. Against release 1.4's views
  (``flow/lib/view_changes.py``), the ``clk`` insertion rose by up to 30.6 ps at SS (to 335.4 ps),
  ``ring_update`` and ``ring_shift`` need up to 264.1 ps less setup at SS, ``act_tdata[1020]`` up to
  84.9 ps more, and the scan inputs' hold rose by up to 123.7 ps at SS (``scan_in[9]``, to
  36.6 ps) and 63.2 ps at FF. The clock-to-output of the scan outputs moved by up to 123.9 ps
  (``scan_out[19]``) and that of ``wgt_tready`` fell by 107.1 ps. A chip closed on release 1.4's
  views must time every port of the engine again on these;
- the SDC files of ``constraints/release_1_5/``, for ``func`` and ``shift``;
- the same LEF abstracts as release 1.4, which ``make check-lef-unchanged`` holds equal to
  release 1.4's at both levels (1,652 pins at the engine, 977 at the tile), and which sign-off's
  ``[frozen]`` check holds to release 1.4's ports, pins, pin order and outline.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` runs at 667 ps, and ``ring_clk`` (5 ns) and scan shift (10 ns) are unchanged. The port
delays outside the engine are those of release 1.4 in picoseconds (``act_`` 320, ``wgt_`` 285,
``res_`` and ``rst_n`` 355, ``ring_`` 2,000), counted from the mean clock arrival at the engine's
registers, so the chip's paths into and out of the engine keep their own budgets. The engine's
registers are clocked 330 ps after the ``clk`` pin at SS (sign-off's clock latency), with 30 ps of
skew at the engine's own registers. The wires of the ring crossings are bounded to 667 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

The engine draws 385.33 mW at TT on the workload at 667 ps, against the grade's 397.4 mW: each
tile 16.72 mW and the top's own logic and the SRAMs the rest, of which 94 mW are the
specification's SRAM estimates. At 257.0 pJ a cycle that is 1.1% less energy than release 1.4's
259.8 pJ. On ``saturate_ports``, which reads and writes the accumulator SRAMs, the layout tool's
power trial gives 375.89 mW at 667 ps (``make -C build/release_1_5 RELEASE=1.5 power-peak``)
and 384.43 mW on the workload by the same trial. The larger of each part over both runs (the
tiles and the SRAMs' Liberty from the workload, the top's logic from ``saturate_ports``) sums to
392.63 mW, the figure for the chip's peak budget. The static drop at the workload's
power is 1.22% (VDD) and 1.05% (VSS) at the engine and 0.35% and 0.39% in a tile, 1.57% and
1.44% for both levels together (``make check-ir``), fed at the engine's M9 pins as in release
1.4.

Scan chains
~~~~~~~~~~~

The chains hold the same 51,959 flops as in release 1.4, restitched by place. Each tile chain
(0 to 31) holds 1,172 flops and its output equals the bit shifted in. The top's ``clk`` chains 32
to 45 hold 958 flops each and chain 46 holds 947, all equal but chain 46, which is inverted.
Chain 47, on ``ring_clk``, holds 96 flops and is equal. The test program takes the new lengths
and polarities.

Spare pool
~~~~~~~~~~

Release 1.5 has a pool of its own, placed after the routed ECO and before the fill, in clusters
planned on its own routed layouts (plan, *Spare cells* and *Speed grade*): four clusters of 13
spares and 4 tie cells in each tile, and 18 clusters of 26 spares and 8 tie cells at the top, all
unused (``make check-spares``). At 667 ps the plan takes a reach of 70 um in the tile and 85 um
at the top. Release 1.4's metal change and its used spares do not carry over: the clears are
ordinary logic in release 1.5.

Release 1.4
-----------

Release 1.4 gives each sticky status flag a clear of its own from bits 31 to 28 of the
configuration word (interface specification, *Clearing the sticky flags*), made in metal on
release 1.3's finished engine (plan, *Release 1.4 change*). Every cell of both levels, its place
and the fill are release 1.3's; the change wires 61 of the top's spare cells with new wires and
vias only. The tile does not change.

Figures in this section come from ``make signoff`` of commit 2099c8e on a clean checkout
(``runs/release_1_4.rst``).

Firmware
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - clears
   * - 28
     - ``CLR_ACT_TLAST_ERR``
     - ``ACT_TLAST_ERR`` (status bit 6)
   * - 29
     - ``CLR_WGT_TLAST_ERR``
     - ``WGT_TLAST_ERR`` (status bit 7)
   * - 30
     - ``CLR_CFG_ERR``
     - ``CFG_ERR`` (status bit 8)
   * - 31
     - ``CLR_ACC_SAT``
     - ``ACC_SAT`` (status bit 26)

A host clears flags without configuring by a word with ``N`` (bits 7:0) zero and the clear bits
set; the word changes neither configuration, ``CFG_COUNT`` nor ``CFG_ERR``. Clear bits in a word
that configures act on the same edge. A flag set on the edge of its clear stays set, so firmware
that clears a flag reads the status again at least 14 ``ring_clk`` cycles after the update edge
to see whether it was set again. A second update while ``RING_BUSY`` is high is dropped, clears
included. Firmware for earlier releases that wrote zeros in bits 31 to 28 runs unchanged.
Clear-only and rejected words sent during a stream cost no result slot. In release 1.3 a
rejected word could cost 2 slots at a group boundary.

Erratum of releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.3 a rejected configuration word (a field out of range, or the all-zero
word) that the core applies in the cycle of a group boundary's pass decision voids that decision,
and the result stream loses 2 slots at that boundary. No result is lost or changed, and
``res_tvalid`` simply stays low for two more cycles. The sequencer of release 1.4 and later voids
the decision only for a good word (the bench run ``clear_throughput``). Firmware for the earlier
releases avoids the loss by never sending a word that would be rejected while a stream runs:
it checks each word's fields against their ranges before the update, and sends the all-zero
word only while the engine is idle.

What the chip takes again
~~~~~~~~~~~~~~~~~~~~~~~~~

- the engine's GDS. Only the metal masks change: M1 to M7 and V1 to V6 differ from release
  1.3's, and every base layer (wells, fins, gates, diffusion, local interconnect, V0), every
  cell placement and M8, M9 and V7, V8 are equal (``make check-masks``). M7 is the top's highest
  signal layer; the router reached it on the change's long nets;
- the engine's final netlist and SPEF;
- the engine's Liberty views. Against release 1.3's views of the same run
  (``flow/lib/view_changes.py``), the ``ring_clk`` insertion rose by up to 13.8 ps at SS (9.1 ps
  at FF), because three of the four new ring flops stretch a ``ring_clk`` leaf by 59 to 72 um;
  the setup of ``ring_shift`` and ``ring_update`` rose by up to 254.3 ps at SS (116.5 ps at FF),
  since they now also reach the new ring flops through the change's gates; the hold of
  ``ring_rst_n`` rose by 13.4 ps at SS (5.8 ps at FF), and that of ``scan_in[47]``, the ring
  chain's input, by 11.6 ps. The other functional ports moved by at most 1.3 ps at SS, and the
  scan outputs' clock-to-output by at most 1.3 ps (``scan_out[7]``). The ``ring_clk`` ports keep
  most of their 5 ns period, but a chip closed on release 1.3's views must time the ring inputs
  again on release 1.4's;
- not the LEF abstracts, which ``make check-lef-unchanged`` holds equal to release 1.1's (engine)
  and release 1.0.2's (tile), and not the SDC files, which are release 1.3's;
- nothing of the tile, whose final DEF, GDS and views are release 1.3's.

Scan chains
~~~~~~~~~~~

The eight new flops sit on spare flops stitched into the chains beside a flop of their own
clock. Chains 43 and 44 grow by one flop each and chain 45 by two, which turns the outputs of
chains 43 and 44 from inverted to equal to the bit shifted in; chain 47, the ``ring_clk`` chain,
grows by four to 96 flops and stays equal. The test program's chain lengths and expected output
polarity change with it. The chains now hold 51,959 flops, against 51,951 in release 1.3.

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.3
     - release 1.4
   * - 43
     - 957 flops, inverted
     - 958 flops, equal
   * - 44
     - 957 flops, inverted
     - 958 flops, equal
   * - 45
     - 957 flops, inverted
     - 959 flops, inverted
   * - 47
     - 92 flops, equal
     - 96 flops, equal

Spares left
~~~~~~~~~~~

The change took 61 of the top's 442 spares, 381 remain (``make check-spares``). The four
clusters around the ring and the sequencer gave most of them: c12 keeps 17 spares, c13 7, c15 12
and c16 16, and none of the four keeps a flop, an AND4 or an AO21 (c13 and c16 no BUFx4, c13
and c15 no AND5, and only c16 one AO32). The other 13 clusters keep 23 to 26 spares each, 26
flops in all. A later change near the
ring therefore draws its flops and wider gates from clusters 60 um or more away. The tile keeps
its whole pool.

Release 1.3
-----------

Release 1.3 adds a pool of spare cells to both levels for later changes in metal only, with
release 1.2's function, clock, constraints, outline, pins and abstracts (plan, *Spare cells*).
The spares went into release 1.2's finished layouts by a stage that locks every start cell, so
no start cell moved, was resized or was reconnected.

What the chip takes again, from ``make signoff`` of commit ef68717 (``runs/release_1_3.rst``):

- the GDS, the final netlist and the SPEF of both levels, which now hold the spare and tie
  cells and their tie wires;
- the Liberty views at SS, TT and FF. They moved by at most 0.9 ps at the engine
  (``act_tdata[924]`` setup at SS; 0.6 ps at TT and 0.4 ps at FF) and 0.2 ps at the tile, by
  ``flow/lib/view_changes.py`` against release 1.2's views of the same run. The ``clk`` and
  ``ring_clk`` insertion tables did not move. A chip closed on release 1.2's views keeps that
  margin, but its sign-off must read release 1.3's;
- not the LEF abstracts, which ``make check-lef-unchanged`` holds equal line for line (the
  engine's to release 1.1's, the tile's to release 1.0.2's), and not the SDC files, which are
  equal to release 1.2's byte for byte.

The views are built with::

    make eco-copy RELEASE=1.3
    make -C build/release_1_3 RELEASE=1.3 LEVEL=ssa_engine handoff

after release 1.2's (see *Release 1.2*), and left in ``build/release_1_3/build/ssa_engine/handoff/``.

Power budget
~~~~~~~~~~~~

Sign-off gives one figure, 366.47 mW an engine at TT on the workload, and misses the
specification's goal of 350.2 mW. The workload never reads or writes the accumulator SRAMs. The
parts below let the chip budget each one apart. The second column comes from a bench run that
accumulates across passes and writes results back through the accumulator SRAMs
(``saturate_ports``: 134,609 cycles, two groups of passes, 96 result words), played by the
layout tool's power trial through release 1.3's final databases at TT (``make power-peak``, in
release 1.3's copy of the same ``make signoff`` run): the top at its ports and each of the eight
tiles at its own ports.

.. list-table:: Engine power at TT, mW
   :header-rows: 1

   * - part
     - workload, sign-off ``power``
     - ``saturate_ports``, power trial
     - larger of the two
   * - eight tiles
     - 124.01 (15.50 each)
     - 111.11 (11.40 in each west tile, 16.08 to 16.57 in each east one)
     - 124.01
   * - top logic, without clock tree and SRAMs
     - 51.29
     - 54.89
     - 54.89
   * - top clock tree
     - 10.60
     - 11.30
     - 11.30
   * - activation SRAMs (eight 256x256), Liberty
     - 32.38
     - 31.76
     - 32.38
   * - weight SRAMs (two 256x64), Liberty
     - 7.89
     - 7.86
     - 7.89
   * - accumulator SRAMs (six 128x64), Liberty
     - 46.30
     - 46.37
     - 46.37
   * - SRAM estimates of the specification (8, 3 and 4 mW each)
     - 94.00
     - 94.00
     - 94.00
   * - engine
     - 366.47
     - 357.29
     - 370.84

Which figures are estimates:

- the SRAM rows. The kit's SRAM views are typical-only, and the specification's 94 mW is added
  to their Liberty power as a full-rate estimate at every corner;
- the kit's SRAM Liberty charges its clock pin's energy on every rising edge, with no condition
  on the chip enable, so an idle SRAM draws as much clock power as a busy one. That is why the
  accumulator SRAMs read 46.30 mW on the workload, which never accesses them, and 46.37 mW on
  ``saturate_ports``, which does. A real SRAM with its clock gated by the enable would draw less
  on both;
- the power trial's figures. They are the layout tool's analysis, not the sign-off command's,
  and both runs take activity from a simulation without cell delays, so glitch power is left
  out.

``saturate_ports`` draws less than the workload because its tiles draw less: the four west
tiles 11.40 mW each, the same in every row, against 15.50 mW on the workload. Its top logic and
clock tree draw more, since results flow through the accumulator and the result FIFO. The column
*larger of the two*, 370.84 mW, is a sum of parts from two runs and two tools, not a run; it is
the figure to budget a peak with until a run that keeps every tile and the accumulator busy at
once is made, which this release did not do.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change of release 1.3 that uses the pool changes metal and vias only: M1 to M7 and V1
to V6 at the top, M1 to M6 and V1 to V5 in the tile, where the signal routing lies. The base
layers (wells, diffusion, gates and the cells' local interconnect up to V0) and the power grid
on M8 and M9 stay. The pool is named so that the change and its sign-off can pick it out:

- spare cells ``spare_<cluster>_<n>`` (for example ``spare_c10_24``), tie cells
  ``spare_<cluster>_tie<n>`` and tie nets ``spare_<cluster>_tie<n>_net``, all fixed, with every
  input on a ``TIELOx1`` of the cluster and every output unconnected;
- at the top, 17 clusters of 26 spares and 8 tie cells; in each tile, four clusters of 13 spares
  and 4 tie cells. The kinds, the cluster places and the reach are in the plan (*Spare cells*)
  and in ``flow/LEVEL/spares.tsv`` and ``flow/LEVEL/spare_clusters.tsv``, and
  ``runs/ssa_engine_release_1_3_spares.png`` and ``runs/ssa_tile_release_1_3_spares.png`` show
  where the clusters stand;
- the spare flops (``SDFHx1``) have their clock tied low, so a change that uses one also takes
  its clock pin to a leaf net of its clock and its scan pins into a chain.

A change inside the tile changes all eight copies, since the tile is hardened once. After a
metal-only change the chip takes again the GDS, the netlist, the SPEF and the Liberty views of
the level changed (and of the engine, for a tile change); the LEF abstracts stay as long as the
change adds no pin, which a change of the pool's size does not need. No metal-only change has
been made or timed on this release: ``make spare-map`` maps release 1.1's change and a tile
change onto the pool, without routing (``runs/release_1_3.rst``).

Release 1.2
-----------

Release 1.2 lowers the tiles' power with release 1.1's function, ports and constraints. Each
tile is placed and clocked anew with cells moved from SLVT to LVT where they had setup slack, and
the top is built again around the new tiles with release 1.1's settings, its pins placed from
release 1.1's abstract. ``make check-lef-unchanged`` holds both abstracts to their releases
(the engine's to 1.1's, the tile's to 1.0.2's) line for line, so the chip's floorplan, pin
access and supply connections need no change.

The other views must be taken again, because the new placements move the timing at the ports.
Comparing release 1.2's engine Liberty with release 1.1's, table by table at the first entry of
each delay table and at every entry of each constraint table (``flow/lib/view_changes.py``):

.. list-table::
   :header-rows: 1

   * - tables
     - largest increase at SS
     - largest increase at FF
   * - hold, functional ports
     - 77.7 ps (``act_tdata[65]``)
     - 39.1 ps (``act_tdata[250]``)
   * - setup, functional ports
     - 94.2 ps (``act_tdata[789]``)
     - 51.9 ps (``act_tdata[789]``)
   * - clock to output
     - 91.7 ps (``wgt_tready``)
     - 49.8 ps (``wgt_tready``)
   * - hold, scan ports
     - 116.2 ps (``scan_in[7]``)
     - 57.9 ps (``scan_in[7]``)
   * - ``clk`` insertion
     - 8.1 ps (least), -15.8 ps (most)
     - 4.2 ps (least), -9.6 ps (most)

Other ports moved the other way by similar amounts, since the top's placement and its port
buffers were built again. The scan ports move most, because the chains are stitched by the new
placement; they are timed only in scan shift at 100 MHz. A chip closed on release 1.1's views
must be timed again on release 1.2's. The views are built with::

    make eco-copy RELEASE=1.2
    make -C build/release_1_2 RELEASE=1.2 LEVEL=ssa_engine handoff

and left in ``build/release_1_2/build/ssa_engine/handoff/``. The chip's tree targets the
engine's release 1.2 insertion: by the hand-off check's flat timing in ``make signoff`` of
be1ebe3, ``clk`` reaches the 51,875 register clock pins in 267.7 to 311.3 ps at SS (mean
284.7 ps) and 158.9 to 185.8 ps at FF (mean 174.1 ps), and ``ring_clk`` in 84.8 to 87.1 ps at SS.
The chip's power budget takes 366.47 mW an engine at TT on the workload (368.69 mW in release
1.1), and the static drop of both levels at the engine's pins is 1.591% on VDD and 1.401% on VSS
(1.687% and 1.417%).

Release 1.1
-----------

Release 1.1 adds status word bit 26, ``ACC_SAT`` (interface specification, *Saturation flag*).
Software that reads the status over the ring must stop taking bit 26 as zero. Bits 31 to 27 stay
zero, and every other bit and port behaves as in release 1.0.2.

The change went into release 1.0.2's layout by a functional ECO (``runs/release_1_1_eco.rst``),
so the outline, the pins and every placed cell of 1.0.2 stand. ``make check-lef-unchanged``
holds release 1.1's LEF abstract to release 1.0.2's line for line, so the chip's floorplan, pin
access and supply connections need no change. The other views are delivered again: GDS,
netlist, SPEF and Liberty. In the Liberty, the hold arcs of ``ring_shift`` and ``ring_update``
moved most, because the copied logic of the ring shift register's bit 26 reaches them through
fewer gates. The largest hold requirement of the ring inputs at FF rose from 8.3 to 10.0 ps, on
``ring_update`` at the tables' slowest input transition. Every other table moved by at most
5.7 ps at SS and 9.6 ps at FF (``scan_out[47]``, the ring chain's output, whose last flops
changed). Release 1.1's views are built in the patched copy::

    make eco-copy
    make -C build/release_1_1 RELEASE=1.1 LEVEL=ssa_engine handoff

and left in ``build/release_1_1/build/ssa_engine/handoff/``. ``make LEVEL=ssa_engine handoff``
still builds release 1.0.2's. The rest of these notes holds for both releases unless a figure
names one.

Views
-----

``make LEVEL=ssa_engine handoff`` leaves these in ``build/ssa_engine/handoff/``. The tile's own set
lies in ``build/ssa_tile/handoff/`` and is needed only for flat timing across the tiles.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ssa_engine.gds``
     - the layout, with the tile's layout merged into the ``ssa_tile`` cell, placed eight times
   * - ``ssa_engine.lef``
     - abstract: pins, supply straps, and obstructions over the whole outline on M1 to M9 and V1
       to V8. ``clk`` and ``ring_clk`` are marked ``USE CLOCK``.
   * - ``ssa_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, each written alone in its session from the functional SDC without
       ``set_driving_cell``, so that no arc carries a port driver's delay, and with each input of
       a gate timed alone, as the sign-off timer does. Every setup and hold table is timed again
       by the layout tool's timer at the table's own points.
   * - ``final.v``
     - the final netlist, with ``ssa_tile`` and the SRAMs as instances
   * - ``ssa_engine_SS.spef``, ``ssa_engine_FF.spef``
     - extracted parasitics of the top level, see below
   * - ``ssa_engine_func.sdc``, ``ssa_engine_shift.sdc``
     - the constraints of both modes, as the sign-off configuration reads them

The kit ships no layout for its SRAMs (``fakeram7_256x256``, ``fakeram_256x64``,
``fakeregfile_128x64``), so their cells are empty in the GDS. The chip team merges the SRAM layouts
by cell name. We read the GDS back and found the eight tiles drawn at their DEF locations in R0,
and the three SRAM cells empty.

The SPEF of each corner comes from the kit's extraction rules, which hold a single model. The SS
file therefore rests on the same nominal RC as the FF file, and no maximum or minimum RC exists for
ASAP7. Sign-off uses that one set at every corner too.

The Liberty's clock-to-output arcs are written without the SDC's 5% derate, while its setup and
hold arcs already carry it. Timed with the same 5% cell derates, the views reproduce flat timing
(see Checks). The sign-off timer's own model writer does the reverse, with the derate in the delay
arcs and none in the checks. We tried it, and its setup arcs came out 26 ps optimistic on the
tile's ``psum_in`` ports, which is 5% of the data and clock paths together, so the views stay
with the layout tool's writer.

The layout tool times two inputs of one gate that carry the same signal as switching together,
and the sign-off timer times each input alone. The views stage turns that off, because it read
up to 5.8 ps a gate slower on the tile's ``psum_in`` adders and the engine's ``act_`` skids, and
up to 17 ps more hold on ``psum_in``, none of which sign-off sees.

The writer's setup and hold tables are not used as written. The views stage times each of them
again at every point of its grid (eight clock transitions by eight data transitions), with the
same data transition at every input, input delay 0, no uncertainty and the SDC's derates, and
writes the timer's figures into the table. The writer went wrong in two ways:

- It times a full adder's carry output to sum output arc (``CON`` to ``SN``), which the kit gives
  between two outputs under state conditions only, later than the timer does. The tile's
  ``psum_in`` hold arcs, which run through those arcs, came out up to 7.3 ps optimistic.
- It times each input with every other input at the largest transition of the grid (320 ps).
  The timer takes the worst slew at a gate's output from any of its inputs, and a register's
  setup is looked up at that slew. A register behind a gate that shares an input with another
  port then reads a later setup (2.3 ps on the self-test's case tile).

The writer takes the ``minimum_period`` of a clock port from the paths between the level's own
registers, and leaves out the paths inside a hardened block. At the engine that gave 671.4 ps at
SS against 692.8 ps in flat timing, where the worst path lies inside a tile. The views stage
therefore raises each clock port's figure to the largest ``minimum_period`` of the blocks that
the clock reaches. The figure includes the SDC's 21 ps setup uncertainty.

The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, which counts each port budget from the mean clock arrival at the engine's
registers once ``::clock_tree_built`` is set, and from the clock port before that.

Outline and pins
----------------

The outline and the pin sides follow the engine plan (*Floorplan*, *Clocks and modes*).
Positions are along the edge, from the south-west corner, in um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span
   * - west
     - ``act_tdata[1023:0]``, 256 bits level with each buffer band
     - M6
     - 35.2 to 375.4
   * - west
     - ``act_tvalid``, ``act_tlast``, ``act_tready``, ``clk``, ``rst_n``
     - M6
     - 203.2 to 205.1
   * - north
     - ``wgt_tdata[127:0]``, ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tready``
     - M5
     - 97.7 to 249.4
   * - south
     - ``res_tdata[383:0]``, 32 bits under each result column
     - M5
     - 97.9 to 247.7
   * - south
     - ``res_tvalid``, ``res_tlast``, ``res_tready``
     - M5
     - 169.9 to 170.9
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - M6
     - 360.0 to 361.6
   * - east
     - ``scan_en``
     - M6
     - 202.3
   * - east
     - ``scan_in[47:0]``, ``scan_out[47:0]``
     - M6
     - 46.7 to 331.5

There are 1,650 signal pins: 1,029 on the west edge, 131 on the north, 103 on the east and 387 on
the south (hand-off check, LEF part). ``wgt_tdata[127:120]`` are not read, as the interface
specification says.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. Each has 24 vertical straps, 1.6 um wide at a 10.8 um
pitch, running from 1.071 to 410.949 um, with each ``VSS`` strap 2.6 um west of its ``VDD`` strap.
The engine's drop budget ends at these pins, and sign-off feeds each strap over its whole
length. The chip must therefore feed every strap at short intervals along it, for example with a
via to the pad layer. Each M9 strap sits on a V8 array wherever it crosses an M8 strap of its own
rail, at 6.68 um plus multiples of 10.8 um from the south edge for ``VDD`` and at 4.08 um plus
multiples of 10.8 um for ``VSS``. The chip must do one of these on every strap of both rails:

- put a feed point over the crossings, leaving out at most two crossings in a row, the south end
  included (every third crossing, 32.4 um apart);
- or, where its points cannot be aligned with the crossings, put them at most 15 um apart.

The crossing rule is the safer one. Every start was tried for it, while only four placements were
tried at each plain pitch, and the drop does not fall steadily with the pitch (one placement at
10 um gave 2.97% on VDD).

The accumulator SRAMs on the south edge set both figures. Fed only at one point every 50 um, as
bumps of that pitch would, the grid drops 7.4% on VDD. The figures below come from the grid
analysis of the feed pitch study, OpenROAD's static analysis of the release DEF with the power of
the sign-off run, and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - workload power, TT, 0.70 V
     - 369 mW (estimate), eight tiles at 15.8 mW each and the SRAMs with the specification's 8, 3
       and 4 mW added to their Liberty power
     - engine sign-off run recorded in the engine sign-off record
   * - supply current per rail
     - 528 mA
     - the power above over 0.70 V
   * - static IR drop, engine's own grid
     - 1.21% on VDD, 1.00% on VSS (limit 2.0%)
     - the same run
   * - static IR drop inside a tile
     - 0.52% on VDD, 0.41% on VSS (limit 1.0%)
     - the tile's sign-off run
   * - static IR drop, both levels, fed over the whole straps
     - 1.73% (12.1 mV) on VDD, 1.41% (9.9 mV) on VSS (limit 3%)
     - ``make check-ir`` on those two runs
   * - share left for the chip above the M9 pins
     - none
     - the split of the 3% in the engine plan (*Power and IR drop*)
   * - static IR drop, both levels, fed at every third crossing, worst start
     - 2.72% on VDD, 2.21% on VSS (limit 3%, estimate)
     - ``make ir-feed``, recorded in the feed pitch record
   * - static IR drop, both levels, fed every 15 um, worst of four placements
     - 2.61% on VDD, 2.00% on VSS (limit 3%, estimate)
     - the same run
   * - static IR drop, both levels, fed every 20 um, worst of four placements
     - 4.29% on VDD (over the limit)
     - the same run
   * - the same two feeds on the release 1.1 build
     - every third crossing 2.58% on VDD, every 15 um 2.51% on VDD (limit 3%, estimate)
     - ``make ir-feed`` on the release 1.1 build, in the feed pitch record

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - pin
   * - ``clk``
     - 709 ps
     - 10 ns
     - west, 203.5 um
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - east, 361.6 um

The chip's tree must reach the engine's ``clk`` pin early by the engine's insertion delay, so that
the engine's registers are clocked with the chip's. The figures are the arrival at the
register clock pins (51,872 pins of both levels' flops and the SRAMs for ``clk``, 91 flops for
``ring_clk``), midway between early and late, from the hand-off check's flat timing with 20 ps at
the clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flat, mean (range)
   * - ``clk``
     - SS
     - 291.1 ps (277.0 to 316.4)
   * - ``clk``
     - FF
     - 177.0 ps (163.5 to 190.9)
   * - ``ring_clk``
     - SS
     - 59.1 ps (58.0 to 59.8)
   * - ``ring_clk``
     - FF
     - 38.2 ps (37.5 to 39.0)

The TT arrival was not measured.

``ring_clk`` is asynchronous to ``clk``, and the chip needs no phase relation between them. The
ring reaches the core only through the configuration update and the status handshakes, each a
four-phase level handshake into two-flop synchronizers with the data held. The SDC bounds the
wires of those crossings to 709 ps with ``set_max_delay -ignore_clock_latency`` and drops their
hold checks. The Liberty leaves these bounds out (it keeps no exception with ``-to``), which can
make the views tighter than the SDC but touches no port arc.

Port budgets
------------

Each budget is the external share of the path, counted from the mean clock arrival at the
engine's registers. Every port gets a minimum of 0, and the SDC drives each input with
``BUFx4_ASAP7_75t_L`` and loads each output with 4 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func`` in / out
     - ``shift`` in / out
   * - ``act_``
     - ``act_tdata``, ``act_tvalid``, ``act_tlast`` / ``act_tready``
     - ``clk``
     - 320 / 320 ps
     - 3.0 / 3.0 ns
   * - ``wgt_``
     - ``wgt_tdata``, ``wgt_tvalid``, ``wgt_tlast`` / ``wgt_tready``
     - ``clk``
     - 285 / 285 ps
     - 3.0 / 3.0 ns
   * - ``res_``
     - ``res_tready`` / ``res_tdata``, ``res_tvalid``, ``res_tlast``
     - ``clk``
     - 355 / 355 ps
     - 3.0 / 3.0 ns
   * - ``ring_``
     - ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_update`` / ``ring_out``
     - ``ring_clk``
     - 2.0 / 2.0 ns
     - 3.0 / 3.0 ns
   * - reset
     - ``rst_n``
     - ``clk``
     - 355 ps
     - 3.0 ns
   * - scan enable
     - ``scan_en``
     - ``clk``
     - held low (0 ps)
     - held high (3.0 ns)
   * - scan chains 0 to 46
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 70 / 70 ps
     - 3.0 / 3.0 ns
   * - scan chain 47
     - ``scan_in[47]``, ``scan_out[47]``
     - ``ring_clk``
     - 500 / 500 ps
     - 3.0 / 3.0 ns

No setup, hold or clock-to-output arc of the engine's views passes through an SRAM. OpenSTA finds
no path from an input port or to an output port that crosses an SRAM pin on the final
netlists of the build before the power grid rework.

Resets
------

Both resets are synchronous and active low, so their clocks must run while they are held. They
are asserted together at power-up, because the ring side holds the update word and its handshake
state until ``ring_rst_n`` clears them. After power-up either may be asserted alone, with the
outcome that the interface specification gives (*Resets*).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - what it needs to clear
   * - ``rst_n``
     - ``clk``
     - 64 cycles
     - the weight pipe through 32 rows and the east tile's extra stage (33 cycles), with the
       array flushed by empty slots
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles
     - the ring's two-flop synchronizers and the shift register

Scan
----

There are 48 chains, each on its own ``scan_in`` and ``scan_out`` bit. Every chain stays in one
clock domain and shifts at 100 MHz with ``scan_en`` held high, and the tester drives and samples
every port at 30% of the shift period. ``scan_en`` is also the test enable of every clock gate,
which holds the gates open in shift. It enters at mid-height on the east edge and must be low in
functional use.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
     - flops a chain
     - output
   * - 0 to 31
     - four in each tile
     - ``clk``
     - 1,172
     - equal to the bit shifted in
   * - 32 to 45
     - the top's own flops
     - ``clk``
     - 957
     - inverted
   * - 46
     - the top's own flops
     - ``clk``
     - 954
     - equal to the bit shifted in
   * - 47
     - the ring's flops
     - ``ring_clk``
     - 91
     - inverted

The chains hold 51,947 flops. Lengths and inversion were traced in the final netlists by the scan
chain script of the project's scan shift check, and the shift simulation passed through all 48
chains on the final netlists (1,236 cycles).

SRAM views and estimates
------------------------

The kit's SRAMs have a typical Liberty view only. The SDC scales their cell delays by the role of
the corner, as sign-off does, and the views stage sets the role from the corner it writes.

.. list-table::
   :header-rows: 1

   * - corner
     - role
     - early derate
     - late derate
   * - SS
     - slow
     - 0.90
     - 1.40
   * - TT
     - typical
     - 0.90
     - 1.10
   * - FF
     - fast
     - 0.70
     - 1.10

These figures rest on the SRAMs' typical view and are estimates:

- the ``minimum_period`` arc of ``clk`` in the engine's Liberty (669.6 ps at SS, 482.6 ps at TT,
  390.2 ps at FF, read on the build before the power grid rework), which includes the paths into and out of the SRAMs;
- the SRAMs' share of the workload power (8, 3 and 4 mW for each 256x256, 256x64 and 128x64 SRAM,
  the specification's figures) and any IR drop computed from it.

No port arc of the Liberty is an estimate, since none crosses an SRAM (see Port budgets). The
tile's views hold no SRAM.

Checks
------

``make check-handoff`` (with ``LEVEL``, and ``HANDOFF_DIR`` for another folder) reads a level's
hand-off folder and fails unless all of these hold:

- Each mode's SDC reads on the final netlist (the engine's with the tile's) with no warning or
  error, so no object is left unmatched.
- Every setup and hold arc of an input, every late and early clock-to-output arc of an output and
  the ``minimum_period`` of every clock port agree with OpenSTA's flat timing of the final
  netlists and SPEF, port by port and edge by edge, with 20 ps at every input and 5.76 fF on
  every output. ``HANDOFF_CORNER`` is ``SS`` (the default), ``TT`` or ``FF``. The typical corner
  reads the slow SPEF, since the kit has one RC model. The flat minimum period is taken with the
  SDC's uncertainty and no slew at the clock port, as the view is written.
- Every signal pin of the LEF lies on the edge that the plan gives its port. For ``rst_n``, the
  scan ports and the tile's ``stall``, which the plan leaves open, the edge is the one that the
  level's pin script uses.

The bound is the same either way, 2 ps at the tile and 4 ps at the engine. It comes from these
sources:

- The check's input transition (20 ps) is a point of every slew axis of the views, so input
  arcs need no interpolation. ``HANDOFF_TRANSITION`` moves it off the grid for a run by hand.
- The check's load (5.76 fF) is a point of the writer's load axis, but the writer drops points
  where it judges the line between their neighbours close enough, and keeps as few as 2.88 and
  46.08 fF. Across that gap, linear interpolation of the kit's port buffers (``BUFx2``, ``BUFx3``,
  ``HB1xp67``, LVT and SLVT, SS, TT and FF, any input slew) lies up to 1.8 ps off the table at
  5.76 fF. We round that up to 2 ps.
- Tables are written to 0.01 ps.
- The engine's view reads the tile's view for the scan chains through the tiles and for the
  tiles' clock pins, so the tile's own bound adds in once more.

Anything beyond that is a fault of the view, such as a port driver counted into every arc (25 ps
on ASAP7, by the sign-off command's notes), a lost derate (12 to 14 ps at the tile's outputs), a
view that took the slow clock-to-output, or a timer that reads gates differently from sign-off.

``make check-handoff-all`` runs both levels at SS, TT and FF. ``make check-handoff-selftest`` runs
the check on a bad SDC, three bad Liberty files (a setup arc, a hold arc and an early
clock-to-output arc, each moved by 10 ps) and a bad LEF, and passes only when each fails with its
own line.

The figures below are from ``make check-handoff-all`` in the release 1.0.2 run (``make signoff``
of commit 93b191c, ``runs/release_1_0_2.rst``), worst of each kind over both edges. Differences
are the Liberty less flat timing, with positive values pessimistic. Every ``minimum_period`` lay
within the bound as well.

.. list-table::
   :header-rows: 1

   * - level and corner
     - setup
     - hold
     - clock-to-output, late
     - clock-to-output, early
   * - ``ssa_tile`` SS
     - +0.7 (``act_in[67]``)
     - -0.2 (``act_in[223]``)
     - +0.5 (``psum_out[41]``)
     - +0.3 (``act_out[123]``)
   * - ``ssa_tile`` TT
     - +0.6 (``act_in[67]``)
     - -0.1
     - +0.3
     - +0.2
   * - ``ssa_tile`` FF
     - +0.7 (``act_in[67]``)
     - -0.1
     - +0.3
     - +0.2
   * - ``ssa_engine`` SS
     - +1.8 (``act_tdata[52]``)
     - +0.3 (``scan_in[31]``)
     - +1.4 (``scan_out[28]``)
     - +0.6 (``scan_out[3]``)
   * - ``ssa_engine`` TT
     - +1.8 (``act_tdata[52]``)
     - +0.3
     - +1.1
     - +0.4
   * - ``ssa_engine`` FF
     - +1.8 (``act_tdata[52]``)
     - +0.3
     - +1.1
     - +0.4

Before the views stage timed the tables again, the writer's own tables put the tile's
``psum_in`` hold arcs up to 7.3 ps optimistic at SS (``psum_in[78]``: 54.1 ps against 61.4 ps
flat), through the full adders' ``CON`` to ``SN`` arcs described under Views. The new tables
differ from the writer's by up to 7.33 ps there, and within 1 ps on every setup table of the
tile (``runs/handoff_tables.rst``). At the top, the boundary between tiles is also timed flat by
``make check-flat-timing``, which reads hold there.

What was not checked
--------------------

- Pulse widths and the clock tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``) were
  not compared with flat timing. Input arcs were compared off the grid only at the tile's SS
  corner, by hand (30 and 60 ps, within +0.6 ps), and output arcs only at the check's one load.
- Every input takes the same transition at each point of a table. A port whose neighbours on a
  shared gate see much slower edges reads its setup later in flat timing than in the view (2.3 ps
  on the self-test's case tile with one input at 320 ps).
- The LEF was not compared with the GDS, and the abstract holds no antenna figures (the kit's
  technology LEF has no antenna rules).
