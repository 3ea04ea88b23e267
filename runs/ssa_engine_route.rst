ssa_engine routing, finish and sign-off
=======================================

The engine was taken from synthesis to GDS, with the tile's views of its routed build (the LEF,
GDS and Liberty that the tile's own sign-off run read). Setup and hold are met at every corner
and mode on extracted wires, the router leaves no violation, and the netlist is proved equal to
the RTL. The static IR drop fails badly at the accumulator SRAMs (13.2% on VDD against 2.0%),
because of a power grid change made for routing, and the levels check fails while the tile's own
run is not a pass.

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
SRAMs first stood back to back in the middle of the north strip, and the low half's logic split
about evenly between its two sides, so the check passed or failed with each placement. They now
stand at the outer ends of the strip, over the outer edges of the tile columns, and face inwards,
so that all of their logic lies between their pins and the loader in the middle.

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

On one build the routed database met hold with 7.1 ps at FF, over the 6 ps margin, yet the hold
repair still padded 951 ends that met it narrowly, and on the final build one end at 4.6 ps
brought 1,903 buffers. Either put the engine's delay cells over the specification's 7% of cell
area (7.40% and 7.56%). On extracted wires the flow's hold had come within 0.3 ps of sign-off's
(+7.1 against +7.4 ps), so the routed repair now keeps a margin of 2 ps and runs only if an end
misses it. In the final build it does not run, and the delay cells take 6.55%.

Netlist
-------

The first routed builds came from a netlist synthesized before the RTL cleared ``res_tlast`` and
the ring's status path at reset. Sign-off found 52 registers whose next states differ from the
RTL, all of them in those two places. The engine was synthesized again (46,565 cells against
46,306) and the whole layout rebuilt, and the comparison then passed.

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
     - +47.9
   * - WNS at SS / hold at FF after the tree
     - +14.3 / +5.6
     - +17.6 / +6.0
   * - global route overflow
     - 38 edges
     - 0
   * - detailed route violations
     - 124
     - 0
   * - routed WNS / TNS at SS, hold at FF (flow)
     -
     - +35.1 / 0 / +4.6
   * - sign-off setup at SS / hold at FF
     -
     - +40.9 / +3.4
   * - cells, fill left out / with fill
     - 73,079 after the tree
     - 85,261 / 196,607
   * - delay cells, share of the engine's cell area
     - 7.40%
     - 6.55%
   * - SLVT share, engine's own / whole engine
     - 3.3%
     - 6.7% / 15.8%
   * - static IR drop, VDD / VSS (sign-off)
     -
     - 13.2% / 9.1%

The die stays at 256.6 x 412.0 um (105,730 um2), with 10,146 um2 of standard cells and about
605 mm of signal wire. The worst setup path at every corner runs from ``res_tready`` to the
result FIFO's output register, within the port's 355 ps budget. The paths that were expected to
be weak all meet at SS on the final build: the loader's SRAM address by 77 ps, the buffer SRAMs'
enables by 90 ps and the sequencer's registers by 42 ps.

Sign-off
--------

On the build before the resynthesis, the run of logic, timing, layout, decks and levels passed
everything but the RTL comparison, power, IR and levels. Setup was +35.8 ps at SS and hold +7.4 ps
at FF, DRC passed the flow's deck outside the kit's stock rules, and LVS found no open, short or
missing label. On the final build, equivalence, the RTL comparison, structure, crossings, slack
(setup +40.9 ps at SS, hold +3.4 ps at FF), clocks, constraints, electrical limits, routing, LVS
and power pass:

::

    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 13.232 % (at most 2), 92.6 mV at u_accum.bank_sram[5].u_sram.u_macro
            fail drop/VSS: 9.1157 % (at most 2), 63.8 mV at u_accum.bank_sram[4].u_sram.u_macro

The workload takes 242 mW. The drop is worst at the accumulator SRAMs, whose current climbs from
their M4 pins to the mesh through M5 to M8 via stacks of two cuts a layer, about 14 ohm each, at
3 mA a stack. Those stacks were cut to two rows to open M6 for routing. The next step is full
stacks over the SRAMs and more of them (M5 straps at a finer pitch there), with the M6 capacity
checked again at global route.

What failed or was not checked:

- ``ir``: 13.2% on VDD and 9.1% on VSS against the specification's 2.0% at this level.
- ``levels``: the tile's own sign-off run fails on power and IR, which it takes from the
  engine's workload.
- The DRC deck of the final build was still running when this record was written. The DRC figure
  above is from the build before the resynthesis.
- Function, coverage, mutants and gate simulation belong to the testbench's run and were not run
  here. Flat timing across the tiles was not run.
