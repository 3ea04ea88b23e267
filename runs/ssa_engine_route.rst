ssa_engine routing, finish and sign-off
=======================================

The engine was taken from its floorplan to GDS, with the tile's views of its routed build (the
LEF, GDS and Liberty that the tile's own sign-off run read). Setup and hold are met at every
corner and mode on extracted wires, the router leaves no violation, and the sign-off decks pass.
The sign-off run still fails on the RTL comparison of 52 registers, on power and IR drop, which
cannot run until the testbench builds, and on the levels check, because the tile's own run is not
yet a pass.

.. image:: ssa_engine_route.png
   :width: 320

The picture shows the routed engine with its supply straps and fill hidden: the buffer SRAMs in
two columns on the west, the eight tiles, the weight pair on the north and the accumulator SRAMs
on the south.

Floorplan
---------

The placed database broke two of our own floorplan checks. Six of the ten channels between
tiles were 10.02 to 10.03 um wide, because each tile position was rounded up to the 48 nm pitch
of the M4 and M5 tracks that its pins sit on. The tile steps are now cut down to whole track
pitches, and the floorplan stops if a channel comes out wider than 10 um. The channels are now
9.972 to 9.984 um.

Five SRAMs had most of their logic on the side away from their pins. Each accumulator SRAM now
stands at the east end of the two columns that it serves, in R0, so that its pins face their
adders. SRAM 2 also serves the result handshake between the tile columns and drew its logic
east, so it stands at the west end of its span in MY, back to back with SRAM 1. The two weight
SRAMs now turn their pins outwards, the low half towards the west tiles and the high half towards
the east tiles.

No scan chain may end on the first stage of a synchronizer, whose output may feed only its
second stage. The stitch now moves such a flop away from the end of a chain. It was not needed in
this build, where the 16 chains of the engine's own flops end on ordinary registers, 15 on ``clk``
and one on ``ring_clk``, each on its own scan port.

Scan enable
-----------

After the tree the scan enable missed the crossing bound into the ``ring_clk`` flops by 54.6 ps.
The flow times the scan enable free in ``func``, and its input delay counts from the registers'
mean clock arrival (393 ps at SS), which the crossing bound does not take off again:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ring.u_shifter.shift_q[18]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by ring_clk)
         392.4   input external delay
         729.5   data arrival time
         675.0   data required time
         -54.6   slack (VIOLATED)

The port had been placed at the south end of the east edge, and its buffer tree took up to
570 ps to reach the feeder flops in the north-west. It now enters at mid-height on the east edge,
and its worst path after the tree has 56 ps of slack. Sign-off holds the scan enable by case
analysis in both modes, so none of these paths exist there.

Global route
------------

The first global route of this layout ended with 38 overflowing edges, 32 of them on M6. Three
causes were found, one at a time:

- Each band's 256 activation pins were packed two tracks apart into the top 50 um of the band's
  84 um span, so their wires crowded M6 over the west buffer SRAM. The pins now keep five tracks
  apart, which spreads them over the whole span.
- Every M5 strap met the M8 mesh through a full stack of vias, which closed 25 of the M6 tracks
  over the SRAMs and in the channels. The stacks now have two rows of cuts, and the M6 capacity
  grew from 1,143,373 to 1,368,745 tracks.
- The placer filled the west ends of the channels between tile rows with the bands' skew
  registers. Those channels carry every top-level wire to the east tiles, since only M7 crosses a
  tile. Soft blockages now keep global placement out of them.

With these changes and a layer adjustment of 0.15 the global route ends with no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M6             1368745        253017           18.49%             0 /  0 /  0
    Total          9009214       1085989           12.05%             0 /  0 /  0

Detailed route
--------------

The first detailed route left 124 violations, all along the south edges of tile rows 1 and 3:
48 cut spacing faults on V7 between supply vias, and shorts and spacing faults between the
tiles' south pins and VSS. At those two edges an M8 strap crosses the tile boundary, so the
engine's M5 via stack landed right where the tiles' ``psum_out`` and ``wgt_out`` wires leave:

::

    violation type: Short
        srcs: net:_015605_ inst:gen_row\[3\].gen_side\[0\].u_tile
        bbox = (106.1650, 46.7200) - ... on Layer M6
    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (110.5560, 46.4890) - (110.5640, 46.5160) on Layer V7

The engine's straps now stop 1 um short of every tile, and the detailed route, the repair on
the routed database and the final check all end with no violation and no antenna fault.

Routed repair
-------------

The routed database met hold with 7.1 ps at FF, over the 6 ps margin, yet the hold repair still
padded 951 ends that met it narrowly. That raised the engine's delay cells from 6.89% to 7.40% of
its cell area, over the specification's 7%. Hold repair now runs on the routed database only if
an end misses the margin, and in this build it does not run.

Results
-------

Slack is in ps. The flow's figures are read on extracted wires with 5% derates and the SRAMs'
typical views scaled to each corner, and every figure that rests on an SRAM path is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - now
   * - widest channel between tiles
     - 10.032 um (6 over 10 um)
     - 9.984 um
   * - SRAMs with their logic away from their pins
     - 4
     - 0
   * - placed WNS at SS, ideal clocks
     - +39.8
     - +53.2
   * - WNS at SS / hold at FF after the tree
     - +14.3 / +5.6
     - +21.8 / +5.9
   * - global route overflow
     - 38 edges
     - 0
   * - detailed route violations
     - 124
     - 0
   * - routed WNS / TNS at SS, hold at FF (flow)
     -
     - +40.0 / 0 / +7.1
   * - sign-off setup at SS / hold at FF
     -
     - +35.8 / +7.4
   * - cells, fill left out / with fill
     - 73,079 after the tree
     - 85,357 / 195,593
   * - delay cells, share of the engine's cell area
     - 7.40%
     - 6.89%
   * - SLVT share, engine's own / whole engine
     - 3.3%
     - 6.6% / 15.7%

The die stays at 256.6 x 412.0 um (105,730 um2), with 10,200 um2 of standard cells and
605 mm of signal wire. The worst setup path at every corner runs from ``res_tready`` to the
result FIFO's output register, within the port's 355 ps budget. The paths that were expected to
be weak all meet at SS: the loader's SRAM address by 88 ps, the buffer SRAMs' enables by 108 ps
and the sequencer's registers by 43 ps.

Sign-off
--------

The sign-off run on the final layout (logic, timing, layout, decks and levels) gives:

::

    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  rtl          5 of 6 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    FAIL  levels       0 of 1 items passed

What failed or was not checked:

- ``rtl``: 52 registers' next states differ from the RTL. They are the status handshake between
  the core and the ring (``status_request``, ``status_hold`` and the ring's ``status_q``) and
  the tlast bit of the result FIFO's output register (``out_q[384]``). The netlist is proved equal
  to the synthesized netlist, so the difference lies between synthesis and the RTL, and is not
  yet explained.
- ``power`` and ``ir``: the testbench does not build, so there is no workload and no drop.
  With a uniform input activity of 0.2 at TT, the layout tool puts the standard cells at 152 mW
  and the static drop at 4.3% on VDD with feeds under 16 um pads on a 50 um grid (3.6% with a
  feed every 10 um on every M9 strap), against the specification's 2.0% at this level. The worst
  drop lies in the short rows between the buffer SRAMs and the tiles. M5 straps at half the
  pitch brought the estimate to 2.7% at global route, but overflowed two edges and were not
  taken on. SRAM power is left out of these figures.
- ``levels``: the tile's own sign-off run fails on power and IR for the same reason.
- Function, coverage, mutants and gate simulation belong to the testbench's run and were not
  run here. Flat timing across the tiles was not run.
