ssa_engine floorplan, placement and clock tree
==============================================

The engine was taken from synthesis through the clock tree with the tile's views of its first
routed run (abstract LEF, Liberty at SS, TT and FF). The eight tiles form a 2 x 4 array with
10 um channels, the buffer SRAMs stand in two columns west of it around their band channel,
the weight pair sits in the north strip and the accumulator's three pairs in the south strip.

.. image:: ssa_engine_place.png
   :width: 320

The picture shows the placement density, macros in red.

Synthesis
---------

Synthesis gives 46,306 cells, 14,443 of them registers, for about 7,300 um2 of standard cells
besides the macros. The plan estimated 25,000 cells. The scan swap turns all 14,443 registers
into scan flops, which the placement stitches into 15 chains of 957 flops on ``clk`` and one of
91 on ``ring_clk``.

Floorplan
---------

The tile came out at 70.96 x 71.28 um against the plan's 78 um. With the channels between tile
rows held at 10 um, the row pitch is 81.28 um, and the 84 um buffer SRAMs overlapped:

::

    [ERROR MPL-0041] Couldn't place u_feeder.gen_band\[1\].u_band.gen_bank\[0\].u_sram.u_macro.
    Found overlap with other macros: u_feeder.gen_band\[0\].u_band.gen_bank\[0\].u_sram.u_macro.

The SRAM stack now has its own pitch of 86.16 um (84 um and a 2.16 um gap) and is centered on
the array, so it stands 13.5 um beyond the array at each end. Band k's SRAM pair is then up to
7 um off tile row k, which the band channel's registers absorb. The overhang lies west of the
strips, so it no longer adds to the height.

After the first placement the outline was tightened from 264.6 x 442.3 um to
256.6 x 412.0 um. The density map showed the east strip almost empty and the band channels
under half full, so the band channel went from 22 to 20 um, the east strip from 12 to 6 um, and
the north strip lost 3 um.

Power grid
----------

The first grid climbed from the M5 straps to M7 straps. Both layers are vertical, so they never
crossed, and pdngen left every mirrored SRAM cut off:

::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 12 part(s) with 6543 cell and 11 block pins.
    [ERROR PDN-0179] Unable to repair all channels.

The engine's M5 straps now reach the M8 mesh through stacked vias where they cross it, and M7
straps run over the tiles only, where they take the tiles' M6 supply pins. No power strap runs on
M6 outside the tiles, so the activation data crosses the buffer SRAMs on M6 with only the via
landings in its way. check_power_grid finds every shape of VDD and VSS connected.

Clock tree
----------

The SRAM clock pins are taken off the net before the tree is built. Hanging them straight on a
net above a leaf buffer added 25 fF to that branch, and every register under it came late. At
SS the registers' clock arrivals spread from 316 to 451 ps, with the slowest tenth 57 ps past
the median. Each SRAM now has a buffer of its own, fed two levels above its nearest leaf. The
registers then lie between 320 and 357 ps at SS and 191 and 217 ps at FF, and the SRAMs are
clocked about 17 ps before the registers' median at FF.

The tiles are sinks with the insertion delay of their views (143 to 175 ps at SS), and the tree
reaches their clock pins at about 180 ps at SS, against 346 ps at the engine's registers.

Hold repair after the tree first took 6,919 buffers, 6.9% of the cell area against the 7%
limit. Most fix the input ports, whose earliest data reaches the skid buffers at the mean clock
arrival, and the SRAM inputs with their 50 ps hold. With the kit's delay cells freed for hold the
repair takes 3,877 cells, 2.8% of the cell area.

The scan enable's paths to the ``ring_clk`` flops fell under the crossing bound, with the input
delay of 70 ps, and missed by 19 ps after the tree. In ``func`` the scan enable is held low, so
its input delay is now 0 and the whole period is left for its buffer tree.

Results
-------

Slack is read with wires estimated from the placement, 5% derates and 21 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - now
   * - die
     - 264.6 x 442.3 um
     - 256.6 x 412.0 um
   * - placed cells (taps included)
     - 70,177
     - 67,959
   * - row utilization, standard cells
     - 19.7%
     - 30.8%
   * - utilization, cells, taps and macros over the core
     -
     - 72.8%
   * - SLVT share of cells
     -
     - 3.3%
   * - placed WNS / TNS at SS, ideal clock
     - +12.2 ps / 0
     - +39.8 ps / 0
   * - WNS / TNS at SS after the tree
     - +6.0 ps / 0
     - +14.3 ps / 0
   * - hold WNS at FF after the tree
     - +8.3 ps
     - +5.6 ps
   * - hold cells
     - 6,919 (6.9%)
     - 3,877 (2.8%)

The first placement ran on an abstract of the placed tile, without the tile's clock tree and
without scan. The first tree ran on the tile's routed views, before the delay cells were freed.
The worst placed path now runs from the loader's ``state_q`` to the sequencer's ``unclaimed_q``
through 17 cells.

Not yet run
-----------

- Routing. No figure here comes from extracted wires.
- IR drop and the power analysis. The mesh pitch (10.8 um on M8 and M9) is a first choice.
- Flat timing across the tiles, and the port skew and clock checks of a whole sign-off run.
- ``signoff run --early`` on the placed DEF passed lock, placement, constrained, exceptions and
  sdc. Every SRAM figure rests on the kit's typical-only Liberty and is an estimate.
