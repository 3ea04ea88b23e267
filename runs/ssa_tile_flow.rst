ssa_tile from synthesis to detailed route
=========================================

The tile was built from the RTL to GDS and timing views with ``make LEVEL=ssa_tile handoff``
(``THREADS=4``). Synthesis takes about 7 s and the layout stages together under two minutes.
It routes clean and meets setup at SS and hold at FF with the margins below.

.. image:: ssa_tile_routed.png
   :width: 480

Synthesis
---------

The first synthesis gave 20,133 cells, of which 4,688 are registers, in 3,086 um2 with 16% SLVT.
The plan estimated 36,000 cells. We now synthesize at high effort with a late derate of 1.10,
which gives 19,868 cells in 3,065 um2. The scan swap brings the cells to 3,407 um2, so the core
at 72% is 68.8 x 69.1 um in a die of 71.0 x 71.3 um, against the plan's 78 x 78 um.

Placement
---------

The first placement missed setup by 73 ps at SS, with ideal clocks. Two kinds of path failed:

- The first row's ``psum_q`` takes ``psum_in`` through the 24-bit adder, which had 502 ps of
  logic after the 213 ps input budget. Synthesis had built its low bits as a ripple of ``FAx1``
  cells.
- The multiply stage (``opa_q`` and ``opw_q`` into ``prod_q``) has about 595 ps of logic. It
  was 40 to 51 ps short in 40 of the 51 failing registers, in every row.

::

    Startpoint: psum_in[96] (input port clocked by clk)
    Endpoint: gen_row[0].gen_col[4].u_pe.psum_q[23]$_DFF_P_
      212.7  212.7 ^ input external delay
       28.2  270.5 ^ _34787_/CON (FAx1_ASAP7_75t_SL)
       ...
             732.5   data arrival time
             662.6   data required time
             -69.9   slack (VIOLATED)

Setup repair on the placed netlist closed both. The placement stage now ends at +24.4 ps
(repair aims 10 ps past zero), and the adder of the first row keeps the least slack. The
multiply stage meets without a change to the RTL, but its margin is the smallest inside the
tile, so the carry-save split of the multiplier stays the fallback if the tile grows.

Clock tree and hold
-------------------

The tree has 157 buffers, five levels, 161 to 174 ps of latency at SS, 13 ps of skew between
registers and at most 50 ps of slew at a register pin. The registers on port paths lie
within 5 ps of the mean arrival at SS and 4 ps at FF.

Hold repair first took 2,019 buffers, 985 of them on scan inputs, where each flop's ``QN``
drives the next flop's ``SI`` directly. With the 10 ps setup margin this grew to 3,056 cells,
6.4% of the cell area against the 7% limit. Freeing the kit's ``HB`` delay cells for hold
repair brought it to 2,117 cells and 3.5%.

Correlation
-----------

OpenSTA on the layout tool's own SPEF read the routed tile 9 ps worse at SS (-1.6 ps against
+7.1 ps). Setup is therefore repaired 10 ps past zero. Both now read +10.6 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - now
   * - synthesized cells
     - 20,133
     - 19,868
   * - placed WNS at SS, ideal clock
     - -73.2 ps
     - +24.4 ps
   * - routed WNS at SS (OpenSTA on the SPEF)
     - -1.6 ps
     - +10.6 ps
   * - routed TNS at SS
     - 0
     - 0
   * - hold WNS at FF (6 ps margin)
     - +8.2 ps
     - +8.3 ps
   * - hold cells, share of cell area
     - 2,694, 5.6%
     - 2,117, 3.5%
   * - SLVT share of cells
     - 15%
     - 19%
   * - cells without fill and taps
     - 24,165
     - 23,553
   * - final utilization
     - 80.2%
     - 78.4%
   * - router DRC violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - signal wire
     - 94.7 mm
     - 93.5 mm

The router reached zero violations in its fifth iteration. Each of the four scan chains holds
1,172 flops and was traced from ``scan_in`` to ``scan_out`` through the routed database.

Not checked
-----------

- No full sign-off run was made. An early run (``signoff run ... --early``) on a scratch
  configuration passed lock, placement (taps), constrained and exceptions in both modes. Its
  sdc check failed only because that configuration had no ``[[timing.port]]`` entries. They are
  ``input_pct = [0, 30]``, ``output_pct = [0, 70]``, driver ``BUFx2_ASAP7_75t_L`` and 4 fF for
  every port, and ``input_pct = [0, 25]`` for ``stall``.
- Clock pin slew at the typical corner, static IR drop, DRC and LVS of the GDS were not run.
- The global router printed no overflow figures. It ran without a congestion report.
- No shift simulation was run through the chains.
