Engine plan
===========

``ssa_engine`` is the column-combining sparse INT8 systolic matrix engine of the inference
accelerator, hardened as one ASAP7 macro that closes at 709 ps (1.41 GHz) at SS, 0.63 V,
100 C. The chip carries 64 of them. Each engine is eight identical hardened tiles
(``ssa_tile``, 8 x 6 processing elements each) under a top level that holds the 16 SRAMs,
the feeder, the weight loader, the accumulator and the sequencer. The ports, data formats,
programming model and reset behaviour are specified in the interface specification
(``doc/interface.rst``); this note gives the structure, the pipeline, the floorplan, the
clocks and the budgets that the implementation is held to.

Data flow
---------

A pass streams ``N`` activation vectors (32 to 128) against one weight set, one vector a
cycle. A vector is 32 array rows by four INT8 channels. Every processing element (PE) holds
an INT8 weight and a 2-bit index that picks one of its row's four channels, so up to four
sparse input channels share one array row. Partial sums move down the 12 columns one row a
cycle, and row ``r`` sees vector ``v`` one cycle after row ``r``-1. ``P`` passes form a
group, which accumulates into the same ``N`` accumulator entries, and the last pass of a
group streams the ``N`` results out.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - contents
   * - activation buffer and feeder
     - top
     - eight 256x256 SRAMs in two banks, two-entry skid on ``act``, four bands with capture,
       catch and row-skew registers
   * - weight loader
     - top
     - two 256x64 SRAMs (eight sets of 32 words), two-entry skid on ``wgt``, set queue
   * - PE array
     - tiles
     - 4 x 2 tiles of 8 rows x 6 columns (32 x 12 PEs)
   * - accumulator
     - top
     - six 128x64 two-port SRAMs, INT32 saturating add, result FIFO, stall
   * - sequencer
     - top
     - configuration, pass and group counters, tag delay line, ``stall_q`` copies
   * - configuration ring
     - top, ``ring_clk``
     - 32-bit shift register, update and status handshakes

PE pipeline
~~~~~~~~~~~

Each tile row has one activation register (``act_q``, 32 data bits, valid and pass start)
that feeds its six PEs. A PE has three stages:

#. Operand stage. The selected channel and a Booth-recoded copy of the active weight are
   registered together with a zero flag. A zero weight or a zero selected activation holds
   both operand registers, so the multiplier's inputs do not toggle, and forces a zero
   product.
#. Product stage. The 16-bit signed product is registered.
#. Sum stage. The product, sign-extended, is added to the 24-bit sum from the row above and
   registered. Column sums are exact, since ``32 x 128 x 128`` is below ``2^23``.

A vector that is in row ``r``'s ``act_q`` in cycle ``T + r`` has its sum in that row's sum
register in cycle ``T + r + 3``, so a column's sum leaves the 32 rows 31 cycles after it
enters the top row, inside the 33 that the requirements allow.

Weights reach the PEs on a pipe (``wpipe_q``) that moves one row a cycle. Each word carries
a countdown set to its destination row, and ``shadow_q`` captures the word whose countdown
is zero in that row. ``active_q`` copies ``shadow_q`` on the edge that loads a pass's first
vector into ``act_q``, so the swap runs down the rows with the data skew. The loader must
therefore present word ``i`` of the next set on the top tiles' weight inputs no earlier than
the cycle in which the current pass's first vector is on the top row's activation input, and
no later than one cycle before the next pass's first vector is. That window is at least
``N`` cycles wide, so a whole 32-word set fits even at ``N`` = 32.

The east tile column takes its activations from the west tile's ``act_q`` through
``act_out``, and its weights through a top register, both one cycle later. The accumulator
delays the west columns' sums by one cycle so that a vector's 12 sums arrive together.

Activation buffer and feeder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer takes one write and gives one read a cycle. Even vectors go to bank 0 and odd
vectors to bank 1, and a bank word (one vector) spans the bank's four SRAMs, SRAM ``k``
holding array rows ``8k`` to ``8k+7`` (band ``k``). The buffer is a ring of 512 vectors.

Band 0 reads a vector only in a cycle whose parity matches the vector's bank, so every
pause is an even number of cycles. Band ``k`` replays band 0's sequence of reads and empty
slots ``8k`` cycles later, and all four bands therefore always read the same bank, while the
writer writes the other one. When band 0 has no vector, or the next pass's set is not yet
loaded, it issues an empty slot (valid low, data zero) instead of stalling, so the array keeps
draining. A tag delay line carries each slot's valid, pass-start, pass-end and group flags to
the accumulator.

No SRAM output is relied on to hold, because the kit's models drive the read data to X after
an edge without a read, and a write replaces it. The read data of every SRAM is captured on
the edge after the read whatever the stall does. If the stall is holding the capture register,
the new word waits in a catch register until the stall ends. A buffer slot or a weight set is
freed only after its read data has been captured, so the unfrozen writer cannot overwrite a
vector that is still needed.

Weight loader
~~~~~~~~~~~~~

Each weight word is 128 bits, split over the two 256x64 SRAMs, and a set is 32 consecutive
addresses. The loader has priority on these single-port SRAMs and the writer uses the cycles
that it leaves free. When the loader needs the word that the writer is writing in that cycle,
the word is written and forwarded together. A new set for every pass of 32 therefore runs at
full rate when the ``wgt`` stream keeps pace with the load, and a resident set costs no
writes at all.

Accumulator and stall
~~~~~~~~~~~~~~~~~~~~~

The six two-port SRAMs side by side hold 128 entries of 12 INT32 sums (SRAM ``j`` holds
columns ``2j`` and ``2j+1``). Vector ``v`` reads entry ``v``, adds the 12 sign-extended sums
with INT32 saturation (the first pass of a group adds to zero), and writes entry ``v`` back.
Entry ``v`` is read again at least ``N``-2 cycles after it is written, so no bypass is needed.
The last pass of a group also pushes the sums into the result FIFO.

The stall comes from the result FIFO's space alone. ``stall_q`` is one logical register kept
as several copies, each placed beside the group it drives (each tile's ``stall`` pin, each
feeder band, the loader, the sequencer and the accumulator), and it freezes every array,
feeder and accumulator register on the next edge through clock-gate enables and SRAM enables.
The stream side (buffer writer, weight writer, result FIFO output) is not frozen. The FIFO's
threshold covers the two-cycle reaction of the registered stall.

Release 1.1 adds a sticky saturation flag, ``acc_sat_q``, beside the accumulator's stage 3. A
sum that was clamped on an early pass and brought back into range by later passes left the port
as an ordinary number that differs from the exact sum, and the host had no way to tell. The flag
is set on an edge that writes back or pushes an entry with any clamped column (stage 3 valid, no
stall, any of the 12 overflow bits), so a stalled cycle sets nothing and the entry counts once, on
the edge that takes it. Only the core reset clears it. The sequencer puts it into status bit 26
(``ACC_SAT``) one cycle later, and the ring copies it with bits 8 to 0 and 25 to 10 over the same
held-data handshake, whose word grows from 25 to 26 bits.

Sizes
-----

``COLS``, the PE columns per tile, is the sizing parameter, and we build at 6. It cannot go
higher. Two tile columns of ``COLS`` PEs need ``20 x COLS`` bits of a weight row (an 8-bit
weight and a 2-bit index each), and the weight port is 128 bits wide, so 7 would need 140. The
twelve array columns also fill the 384-bit result port and the six 128x64 accumulator SRAMs
exactly, two INT32 columns to a 64-bit SRAM word.

The plan estimated about 36,000 cells a tile and 25,000 at the top, about 310,000 placed cells
in all. The synthesized netlists have 19,868 cells a tile and 46,565 at the top. After placement,
the tree, repair and taps, and with fill and decap cells left out, a tile holds 24,323 cells and
the top 84,902, so the engine has 279,486 placed cells (``make signoff`` build of commit 5de4a10,
``runs/ssa_engine_signoff.rst``). The tile came out at about two thirds of the estimate. The top holds
about 14,400 flops, most of them the feeder's row-skew registers, and 25,254 buffers and delay
cells from repair and the clock tree.

Floorplan
---------

::

        +------------------------------------------+
        |   loader strip, weight SRAM pair (wgt_)   |
        +----------+--------+---+--------+---------+
 act_   | A0 | | B0|  T0,0  |   |  T0,1  |         |
 west   | A1 | | B1|  T1,0  |   |  T1,1  |  ring_  |
        | A2 | | B2|  T2,0  |   |  T2,1  |  east   |
        | A3 | | B3|  T3,0  |   |  T3,1  |         |
        +----------+--------+---+--------+---------+
        | accumulator strip, 3 SRAM pairs (res_)   |
        +------------------------------------------+

* Tile. The synthesized tile has 3,065 um2 of cells, and with scan flops, taps and the room that
  the tree and repair take it starts at 72% utilization in a core of 4,755 um2. The die is
  70.956 x 71.280 um (5,058 um2). Act pins are on the west and east edges at the same height, psum and
  weight pins on the north and south edges at the same x, so tiles abut through straight
  channels. The tile routes on M1 to M6, with M1 and M2 rails, M5 and M6 straps and its
  supply pins on M6.
* Array. Two tiles and a 10 um channel give 152 um, four tiles and three channels 315 um.
* Activation buffer. Band ``k``'s pair of 33 x 84 um macros (A mirrored, B in R0) faces a
  20 to 25 um band channel that holds the band's capture, catch and skew registers, level with
  tile row ``k``. Data crosses the macros on M6, the only horizontal signal layer above their
  M1 to M4 blockage, so the top keeps its power straps off M6 over them. Four macros at an
  86.2 um pitch span 342 um, 27 um more than the array at its 81.3 um tile-row pitch, which the
  strips absorb.
* Strips. The weight SRAM pair sits above the array and the six accumulator macros below the
  columns they serve. SRAM pins are all on one vertical edge on M4, so macros stay in R0 or MY
  with that edge facing their logic. Accumulator SRAMs 0, 3, 4 and 5 stand at the east end of
  their two columns in R0, and SRAMs 1 and 2 at the west end in MY, so that no two pin edges
  share a channel. In R0 at the east end, SRAM 1 shared a 15 um channel with SRAM 0 and had
  half of its logic placed beyond SRAM 2.
* Outline. The first outline was about 280 x 430 um and was tightened after the first
  placement to 256.608 x 412.020 um (105,730 um2).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source
   * - ``clk``
     - 709 ps
     - 10 ns
     - port, west edge at mid-height
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - port, east edge

Both modes have 21 ps of setup and 8 ps of hold uncertainty, and timing uses 5% OCV on cells
and nets at the SS and FF corners. The ring crosses into the core only through the
configuration update handshake and the status handshake, each a four-phase level handshake
through two-flop synchronizers with held data. In ``shift`` mode ``scan_en`` is held high,
and every chain stays inside one clock domain.

The top's tree reaches each tile's ``clk`` pin early by the tile's insertion delay, so that
the tile's registers are clocked with the top's. The SRAMs are clocked about 25 ps early,
which meets their 50 ps input hold mostly without buffers. Skew across the hierarchy is at
most 120 ps.

Budgets
-------

Cycle
~~~~~

Of 709 ps, the 21 ps setup uncertainty, about 50 ps of clock-to-output and 20 ps of setup of
an LVT flop at SS, and the 5% OCV on the launch and capture paths leave about 560 ps of logic.
Every stage holds one of: the partial-product select and reduction of an 8 x 8 multiply, one
24-bit add, one 32-bit saturating add, or one SRAM read into a register. The SRAMs' Liberty is
typical only; with the 1.4 late derate at SS their 218 ps clock-to-output becomes about 305 ps,
so every SRAM output goes straight into a register.

Tile boundary
~~~~~~~~~~~~~

A path between tiles, or between the top and a tile, is seen from both sides. Tile outputs
come from registers and must leave within 30% of the period (213 ps). Inputs get the other
70% (496 ps) and pass at most one level of logic, the adder for ``psum_in``. The ``stall``
pin gets 25% (177 ps) outside the tile and 75% (532 ps) inside, ending at clock-gate enables.

Ports
~~~~~

The port budgets are the specification's: ``act_`` 320 ps, ``wgt_`` 285 ps, ``res_`` 355 ps
and ``ring_`` 2.0 ns, each for both directions and counted from the mean clock arrival at the
registers. Every stream port is registered at the edge, so each budget covers one wire and at
most a mux into a flop.

Flat timing
~~~~~~~~~~~

The project's flat timing script times the whole engine across the hierarchy at SS and FF,
with two path groups: ``stall`` (from the ``stall_q`` copies) and ``broadcast`` (from each
row's ``act_q`` to its PEs' operand registers). Neither carries a timing exception.

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

SLVT is at most 32% of cells, spent on the stall tree, the broadcast and the adders where LVT
misses. Hold buffers stay under 7% of cell area.

Power and IR drop
~~~~~~~~~~~~~~~~~

The 3% static IR limit per rail is split as 1.0% in the tile and 2.0% at the top. Sign-off
computes the drop at the typical corner, 0.7 V, so the top may lose 14 mV and the tile 7 mV.
The chip feeds the engine over its M9 straps, which are its supply pins, and the 3% ends there:
none of it is left for the chip's own grid above the M9 pins.

The grid is sized from the current that each part draws at the sustained workload. Sign-off adds
the specification's SRAM estimates (8, 3 and 4 mW for the 256x256, 256x64 and 128x64 macros) to
the power that their Liberty gives at the workload's activity, and each tile draws the power of
its own run:

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - current (mA)
     - outline (um)
   * - tile (``ssa_tile`` sign-off run)
     - 15.8
     - 22.6
     - 71.0 x 71.3
   * - activation SRAM, 256x256
     - 4.0 + 8 = 12.0
     - 17.2
     - 33.3 x 84.0
   * - weight SRAM, 256x64
     - 3.9 + 3 = 6.9
     - 9.9
     - 16.7 x 42.0
   * - accumulator SRAM, 128x64
     - 7.7 + 4 = 11.7
     - 16.7
     - 8.4 x 33.6
   * - top's own cells
     - 61
     - 88
     - 
   * - engine
     - about 370
     - about 530
     - 256.6 x 412.0

The resistances are those of the sign-off analysis. An M5 strap of 0.12 um has 3.9 ohm/um, an M7
strap of 0.544 um 0.74 ohm/um, and an M8 or M9 strap of 1.6 um 0.25 ohm/um. A cut has 11.8 ohm
on V4 and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8. A stack from an M5 strap to an M8 strap
with two rows of cuts is therefore about 14 ohm, and a full stack, with about 20 rows under the
1.6 um strap, about 1.4 ohm.

Each macro reaches the M8 mesh through one stack at every crossing of its own M5 straps with an
M8 strap of its rail, and we give each macro at most a quarter of the top's 14 mV in its
stacks:

* Accumulator SRAM. 16.7 mA and 3.5 mV need at most 0.21 ohm, which two-row stacks would reach
  only with 67 of them. A full stack would be 1.4 ohm, but its M6 landing would be 1.6 um tall,
  and M6 may be at most 0.64 um wide across its direction, so the stacks over the SRAMs have at
  most seven rows (0.52 um, about 4.0 ohm). The macro is 8.4 um wide and 33.6 um tall, so M5
  straps at a 1.08 um pitch (eight a rail) and three M8 straps give 24 crossings, 0.17 ohm and
  2.8 mV. The first grid had M5 straps at 4.32 um and two-row stacks, 6 stacks and 2.4 ohm,
  which is the 40 mV that sign-off found there.
* Weight SRAM. 9.9 mA needs at most 0.35 ohm. Fifteen straps and four M8 straps give 60
  crossings, and seven-row stacks give 0.07 ohm.
* Activation SRAM. 17.2 mA needs at most 0.2 ohm. Fifteen straps and eight M8 straps give 120
  crossings, and two-row stacks give 0.12 ohm and 2.0 mV. These keep two rows, because the
  activation data crosses them on M6, and a full stack closes about 20 M6 tracks where a two-row
  one closes 3.
* Tile. 22.6 mA leaves the M8 mesh by M7 straps of 0.544 um at a 10.8 um pitch, which cross the
  tile's 13 M6 supply straps of each rail. Six M7 straps a rail and 78 crossings with the M6
  pins keep the vias below 1 mV, and the M7 straps carry under 4 mA each over 10.8 um.
* Standard cells. The M1 and M2 rails reach the M5 straps every 2.16 um, and each crossing of
  an M5 and an M8 strap has a two-row stack, which keeps the crossing of M6 open for the signal
  wires in the channels.

The M8 and M9 straps are 1.6 um wide at a 10.8 um pitch, one of each rail. Fed over every M9
strap, the mesh adds well under 1 mV. An analysis of grid variants on a copy of the routed
engine, with the tiles' power loaded, gave 1.21% on VDD and 1.00% on VSS for this grid, against
7.3% for the first one (``runs/ssa_engine_grid.rst``, which also has the sign-off figure). Fed instead at one point a rail
every 50 um, as bumps would, this grid drops 7.4%, so the chip must reach every strap along its
length (``runs/ssa_engine_feed.rst`` gives the feed pitch).

Test
----

Full scan uses SDFH flops, which have only an inverted output, so chains invert. Each tile has
four chains on its own ports, and the top takes each to its own engine port (``scan_in[31:0]``).
The top's own registers form 15 chains on ``clk`` and one on ``ring_clk``, about 1,000 flops a
chain at most. The clock gates take ``scan_en`` as test enable.

Reset lengths
-------------

``rst_n`` must be held for 64 ``clk`` cycles. The feeder and loader drive empty slots and
invalid weight words from the first cycle of reset, and the longest pipe that must carry them
is the weight pipe through 32 rows and the east tile's extra stage (33 cycles); the tag delay
line and the ring handshake's core side clear in fewer. ``ring_rst_n`` must be held for 4
``ring_clk`` cycles, which clears its two-flop synchronizers and the shift register.

Release 1.1 ECO
---------------

Release 1.1 goes into release 1.0.2's routed engine as a functional ECO, so that the floorplan,
pins, placed cells, tile views and the engine's timing stay as they were. The RTL change is
``eco/release_1_1.patch``. From the RTL we expect four new flops and about 20 gates:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - next state
     - gates
   * - ``u_accum.acc_sat_q`` (new)
     - ``clk``
     - set by a 12-input OR of the overflow bits with stage 3 valid and no stall, cleared by reset
     - about 8
   * - ``u_sequencer.status_q[26]`` (new)
     - ``clk``
     - ``acc_sat_q`` outside reset
     - 1
   * - ``u_ring.u_core_port.status_hold[25]`` (new)
     - ``clk``
     - status bit 26 when a copy starts, cleared by reset
     - 2 to 3
   * - ``u_ring.u_shifter.status_q[25]`` (new)
     - ``ring_clk``
     - the held bit on the synchronized request, cleared by the ring reset
     - 2 to 3
   * - ``u_ring.u_shifter.shift_q[26]`` (changed)
     - ``ring_clk``
     - loads ``status_q[25]`` where it loaded zero
     - 3 to 4

The change stage copies the fan-in cones of these registers from the new synthesized netlist into
the 1.0.2 database, removes the gates of the old cones that drive nothing, places the new cells in
free sites with every other cell locked, and routes only the changed nets. The three new ``clk``
flops join the nearest ``clk`` chain and the ring flop the ``ring_clk`` chain, each beside a flop
of its own clock whose leaf clock net it shares. The new ring bit crosses like the other held
bits, so the crossing scheme is unchanged.

Power recovery
--------------

Release 1.2 lowers the engine's workload power without changing the clock, the constraints, the
function, the outline, the pins or either abstract of release 1.1. Release 1.1 draws 368.69 mW at
TT on the workload by sign-off's power check. Of that, 180.6 mW is the SRAMs (86.6 mW from their
Liberty at the workload's activity and 94.0 mW of the specification's estimates), 126.6 mW the
eight tiles at 15.83 mW each, and 61.5 mW the top's own logic. The goal of 350.2 mW is 18.5 mW
less, about a tenth of the 188.1 mW of logic. The split by unit, and how it was made, is in
``runs/power_recovery.rst``.

The table shows three things. Registers draw more than half of the logic's power, and most of it
is their clock pins. The top has no clock gate at all, so all 14,447 of its flops clock every
cycle, and 10,800 AO32 cells hold the registers that have an enable; many of those enables are
rarely true in the workload (the skid's spare register, the accumulator's read and catch
registers, the FIFO entries and one of the two capture registers of each band). The tile is
gated already, and its registers change on 13% to 16% of the cycles in which they are clocked,
except the operand weight register, which reloads an unchanged value. Third, 15.7% of the cells
are SLVT, and most flops and much of the logic keep tens of picoseconds of setup slack.

.. list-table::
   :header-rows: 1

   * - measure
     - reads the table
     - saving in the trials
     - risk, and the outcome
   * - tile: cells with setup slack moved from SLVT to LVT after the tree, in steps of 120, 80,
       50, 30 and 20 ps, never below the setup margin; clock gates and the clock tree stay
     - SLVT cells, flops and adders with slack
     - 0.29 mW a tile after the tree
     - setup margin spent where slack was spare. Each moved cell is slower, so hold slack only
       grows on its own paths, and hold is repaired again after routing. Taken.
   * - tile: placement and repair priced on the workload's power
     - wire load of busy nets
     - 0.08 mW a tile, within the trials' spread of 0.2 mW
     - longer wires on quiet nets. Taken, since the tile kept 4.8% of delay cells.
   * - top: clock gates from register enables, chosen by synthesis priced on the workload's
       power, 16 to 1,024 bits a gate (274 gates in the first build)
     - top registers 32.9 mW, hold multiplexers in the feeder's skew logic 5.4 mW
     - 7.5 to 9 mW of the top's logic after routing
     - the gated branches of the tree end later than the SRAM clocks, the ports' reference
       register and the ungated flops around them, so hold repair needs 8% to 14% of the top's
       cell area in delay cells, against the 7% allowed. Narrower scopes (skid, capture and skew
       registers left ungated), scan chains ordered by clock gate, a tighter skew, an evened-out
       tree and a smaller hold margin did not bring it under 7%. Not taken.
   * - top: SLVT to LVT recovery and power-priced placement
     - as at the tile
     - none beyond the top's spread of about 1 mW; power pricing added 1,900 delay cells
     - not taken
   * - both levels: recovery into RVT
     - as above
     - 0.85 mW a tile (sign-off 15.05 mW on one build), 1.3 mW at the top
     - not taken: RVT cells add RVTN and RVTP blockages to both abstracts
   * - tile: leaf clusters of 16 or 40, BUFx4 and BUFx6f only, skew of 12 ps
     - clock tree 1.55 mW a tile
     - none, within the spread
     - not taken
   * - tile: synthesis priced on power
     - multipliers and adders 3.5 mW a tile
     - none, and 16 ps short of the clock by synthesis' estimate
     - not taken
   * - RTL: clock the operand weight register only when the Booth code differs
     - 576 flops, 0.55 mW a tile, clocked on 48% of cycles, changing on 0.4%
     - about 0.4 mW a tile (estimate from the table)
     - not taken: the PEs have no reset, so an unknown register must compare as different in
       four-state simulation, and the compare adds mutants that the ports cannot see, where the
       tile's control mutants stand at 16 of 20 against a bar of 14
   * - SRAM clocks gated by their enables
     - the accumulator SRAMs' 46.3 mW is all clock-pin energy (1.345 pJ an edge on each clock
       pin in the kit's model), and the workload never reads nor writes them
     - about 40 mW in sign-off's figure (estimate)
     - not taken: a real SRAM draws its access energy only when selected, so most of this
       saving rests on the kit's model and would not be seen in silicon

Every measure was judged by the layout tool's power at TT, with the bench's workload run played
through the netlist from a VCD of the level's ports (``make power-trial``), after the clock tree
and, for the top's clock gates, after routing as well. On release 1.1's tile this gave 16.00 mW
against sign-off's 15.83 mW.

Release 1.2 therefore recovers power in the tiles only. Its tile came to 15.50 mW by sign-off's
power check, 0.33 mW under release 1.1's, and the top is built again with release 1.1's settings
around it, so the engine should come to about 366 mW, well above the goal. The tile's own goal
in its release 1.2 configuration is 15.65 mW: release 1.1's 15.83 mW less the 0.37 mW that the
trials gave the taken measures, with the trials' spread of 0.2 mW left as margin. The engine's
goal stays at 350.2 mW, and its miss is listed with its figure. Reaching it needs a way to gate
the top's registers within the hold budget (a tree whose gated branches end with the rest), RVT
with a changed abstract, or gated SRAM clocks, whose saving rests on the SRAM model.

The timing views change although the abstracts do not: the tiles' input hold tables and the
engine's clock insertion and port tables move with the new placements, so the chip must take
release 1.2's Liberty (``doc/integration.rst``).

Spare cells
-----------

Release 1.3 adds a pool of spare cells to both levels, so that a late fix to the logic can be made
in metal and vias only. The function, clock, constraints, outline, pins and abstracts stay those of
release 1.2. The pool must serve three kinds of change:

- at the top, one change of release 1.1's size anywhere in the control logic (sequencer, stall,
  ring and status, accumulator and result control, feeder and loader control): 29 gates and four
  flops, and the 15 buffers that repair added to it;
- in each tile, a few gates and one flop in the control (weight load, clock-gate enables, stall
  fan-out);
- at either level, a buffer or an inverter for a timing fix on any path.

Kinds
~~~~~

We chose the kinds from the cells that release 1.1's change and each level's control logic use,
as ``make spare-reach`` counts them on release 1.2's finished layouts. Release 1.1's change used
14 inverters, AND2 to AND5, OR2 and OR3, NOR2, AO21, AOI21 and four AO32, almost all at x1 in LVT,
with SDFHx1 flops and BUFx2/BUFx3 repair buffers (five of its repair cells were HB1xp67, which the
flow bars outside hold repair). The top's control is mostly inverters, AO32 and AO332 enable
multiplexers and AND and OR gates. The tile's control is OR4/OR5 zero detection, AND3/AND5 weight
capture, NAND2, NOR2 and inverters. Gates are x1 and x2, buffers x2 and x4, so that a spare can
drive a net across the reach below. Every spare is LVT, which the abstracts already allow and which
leaks a tenth of SLVT. RVT would add blockages to both abstracts.

.. list-table:: One cluster
   :header-rows: 1

   * - kind
     - top
     - tile
   * - INVx2
     - 4
     - 2
   * - BUFx2, BUFx4
     - 2, 2
     - 1, 1
   * - NAND2x1, NOR2x1
     - 2, 2
     - 1, 1
   * - AND2x2, OR2x2
     - 2, 2
     - 1, 1
   * - AND3x1, OR3x1
     - 0, 1
     - 1, 1
   * - AND4x1, AND5x1
     - 1, 1
     - 0, 0
   * - AO21x1, AOI21x1
     - 1, 1
     - 1, 1
   * - AO32x1, XOR2x1
     - 2, 1
     - 0, 0
   * - SDFHx1 (flop)
     - 2
     - 1
   * - spares, tie cells (TIELOx1)
     - 26, 8
     - 13, 4

A cluster holds every kind, so a register within reach of one cluster is within reach of all of
them. A change that needs more than one cluster holds draws on the next cluster within reach.

Reach
~~~~~

A changed path runs from a register of the level over a wire of length L to a cluster, through
the change's gates, and back over L to the capturing register. It must close at SS in 709 ps
less the 21 ps setup uncertainty, with the 5% OCV derate. ``make spare-reach`` takes the terms
from release 1.2's finished layouts at SS:

- the data time that present control paths get (the period less uncertainty, setup and the
  clock arrival difference), at its 10th percentile: 625.7 ps at the top and 604.5 ps in the
  tile;
- the cells' delays from the kit's Liberty at the real slews and loads, which agree with the
  layout's own delays within 2 ps. An x1 gate adds about 0.74 ps for each um of wire it drives,
  and BUFx4 0.17 ps;
- the wire itself from the extracted layout, 0.067 L + 0.00043 L\ :sup:`2` ps at the top;
- release 1.1's deepest cone as the change, AND4, AND5, AND5, OR3 and AOI21, about 210 ps.

With 30 ps kept back (the sign-off timer reads routed paths up to 10 ps worse than the layout
tool, the 10th percentile leaves paths out, and an ECO route detours), such a path closes up to
L = 143 um at the top and 137 um in the tile when the last gate drives the wire back, and 177 um
and 173 um through a spare BUFx4. A change with 100 ps more logic closes up to 95 um and 88 um.
We take a reach of 100 um at the top and 75 um in the tile. Paths from ports have far less time
(247 ps at the top), and a change there does not fit at any useful length.

Release 1.5 derives the reach again on its own finished layouts at 667 ps (``make -C
build/release_1_5 RELEASE=1.5 LEVEL=... spare-reach``). The data time at the 10th percentile falls
to 587.3 ps at the top and 566.7 ps in the tile, and the top's wire is 0.067 L + 0.00040
L\ :sup:`2` ps. Release 1.1's cone then closes up to 128 um at the top and 123 um in the tile with
the last gate driving the wire back, and 156 um and 152 um through a spare BUFx4. A change with
100 ps more logic closes up to 78 um and 71 um, and to 88 um and 77 um through the buffer. We
take a reach of 85 um at the top, which the top's cluster pitch needs (below), and 70 um in the
tile. With the same pitches, ``make spare-plan`` on release 1.5's routed layouts gives 18
clusters at the top and four in each tile, every top register within 82.0 um of a cluster and
every tile register within 34.8 um. The splice figures below are release 1.2's at 709 ps and
were not measured again.

Splicing one spare gate into a present path costs more, since both the old driver and the spare
drive a wire of length L: at the top it fits up to 27 um for an endpoint at the 10th percentile
of slack and 64 um at the median. A new wire also loads the register that it taps. At the full
reach, 37 of the top's 1,512 control registers and 20 of the tile's 112 lack the slack for that
load (design review X5). Such a change therefore takes a nearer cluster, or puts a spare buffer
at the tap.

The clusters stand where the registers are, and closer together than the reach
(``make spare-plan``, which writes ``flow/LEVEL/spare_clusters.tsv``). The core is cut into
squares of 60 um at the top and 35 um in the tile. A square with at least 16 registers gets a
centre at the median place of its registers, moved clear of the macros (8 um from an SRAM, whose
pin edge and hold buffers fill that strip, and 4 um from a tile) and 6 um clear of the placement
blockages over the channels between tile rows, which keep those channels for routing. A centre
is kept only if 16 registers stand within 20 um of it, so that a spare flop finds a clock leaf
close by, and only once where two squares share a channel. On release 1.2's layouts this gives 17
clusters at the top, in the feeder band channels, the channel between the tile columns and along
the accumulator and the loader, and four in each tile. Every register lies within 82 um of a
cluster at the top and 35 um in the tile. Every tile register and every one of the top's 1,512
control registers lies within reach of at least two clusters, so a change of release 1.1's size
has 48 gates and four flops to draw on. 216 top data registers (the loader's input skid, the
result FIFO and some accumulator bits) are within reach of one.

Ties, names and flops
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare goes to a TIELOx1 of its own cluster, eight inputs at most on one tie
cell, so nothing floats and no spare switches. Outputs are left unconnected. With every input low,
a kind leaks up to a quarter more than in its best state, under 0.2 uW over the top's pool. The
pool has no tie-high cell, and a change that needs a constant one takes it from a spare inverter
or NAND2 whose inputs stay on a tie-low net. Every spare and tie
cell is fixed and named ``spare_<cluster>_<n>`` or ``spare_<cluster>_tie<n>``, and tie nets
``spare_<cluster>_tie<n>_net``, so that a later change and sign-off's ``[frozen]`` exception can
name them.

The spare flops are not clocked and not on a scan chain: their clock is tied low like their other
inputs. We weighed that against clocking them from the tree and stitching them into the chains:

- clock power. A clocked pool would add 66 clock pins (34 at the top and four in each tile) that
  toggle on every edge. Tied, the pool draws leakage only;
- the layout. Clocked spares would change the clock tree's sinks and the chains of release 1.2,
  so that neither the tree nor the netlist could be kept frozen, and hold would be repaired again;
- scan coverage. A tied flop is untested until it is used, and the metal change that uses it also
  takes its clock pin to a leaf net and its scan pins into the chain, as release 1.1's change did
  for its four flops (beside a flop of the same clock, not behind a clock gate and not on the input
  skid's leaves). Every cluster has registers within 20 um, so the leaf is stretched by about that
  much and the flop has about the hold of the leaf's other flops. A longer stretch costs hold at
  FF (a 68 um stretch cost the top 1.2 ps), and the pool has no delay cell, so a flop is taken
  from the cluster nearest to a leaf of its clock;
- equivalence. An unconnected flop has no observable output, and both sign-off's equivalence and
  ``make check-equiv`` compare only what the ports and registers see.

Cost
~~~~

.. list-table:: The pool on release 1.3's layouts
   :header-rows: 1

   * - level
     - clusters
     - spares
     - tie cells
     - share of cells
     - cell area
     - share of cell area
     - leakage at TT
   * - top
     - 17
     - 442
     - 136
     - 0.82%
     - 55.8 um\ :sup:`2`
     - 0.55%
     - 0.59 uW
   * - each tile
     - 4
     - 52
     - 16
     - 0.29%
     - 6.2 um\ :sup:`2`
     - 0.17%
     - 0.07 uW

Leakage is the kit's Liberty figure at TT with every input low. At SS it is about ten times as
much (5.6 uW at the top). The pool draws no clock or switching power.

How the pool goes in
~~~~~~~~~~~~~~~~~~~~

The pool goes into release 1.2's finished databases by a scripted stage (``flow/lib/spares.tcl``),
as release 1.1's change went into release 1.0.2's. Each cluster's cells start packed around its
centre, fill is taken out, and the legalizer moves them to the nearest free sites while every
start cell is locked. The tie nets are then routed by an incremental global route and the
detailed router, and fill is put back. No start cell moves, is resized or is reconnected, and the
clock tree, the scan chains and the abstracts stay. The router does reroute short pieces of some
existing nets beside the new tie wires (36 at the top, three clock leaf nets among them, and 3 in
the tile on release 1.3's build, sign-off's ``nets_rerouted`` less the tie nets), so paths of the
start change through those wires and through the extraction beside the tie wires, by at most a
few picoseconds in the views (0.9 ps on release 1.3's).

Putting the pool into the flow before placement was the other way. It places the pool with the
logic and leaves no trace in the stage list, but every cell is placed, clocked and routed again,
so timing, hold and both sets of views move as in a new release, and ``[frozen]`` can keep only
ports, pins and outline. We chose the stage, which lets sign-off keep the netlist, the logic, the
clock tree and the placement of release 1.2 as well.

Release 1.4 change
------------------

Release 1.4 gives each sticky status flag a clear of its own from bits 31 to 28 of the
configuration word (interface specification, *Clearing the sticky flags*), made in metal on
release 1.3's finished engine. The tile does not change.

Logic
~~~~~

Each flag keeps its set and reset, and gains a clear that the set overrides:

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - next state outside ``rst_n``
   * - ``u_sequencer.act_error_q``
     - ``clk``
     - 1 on a ``tlast`` error of the feeder, else 0 when ``cfg_load & cfg_word[28]``, else held
   * - ``u_sequencer.wgt_error_q``
     - ``clk``
     - the same with the loader's error and ``cfg_word[29]``
   * - ``u_sequencer.config_error_q``
     - ``clk``
     - 1 when ``cfg_load`` takes a word that is not good and not clear-only (``N`` zero and a
       clear bit), else 0 when ``cfg_load & cfg_word[30]``, else held
   * - ``u_accum.acc_sat_q``
     - ``clk``
     - 1 on a clamped entry taken without stall, else 0 when ``cfg_load & cfg_word[31]``, else
       held
   * - ``u_ring.u_core_port.cfg_word[31:28]`` (new)
     - ``clk``
     - the held word's bits on the update capture, as bits 27 to 0
   * - ``u_ring.u_shifter.update_word[31:28]`` (new)
     - ``ring_clk``
     - the shift register's bits on an update, as bits 27 to 0
   * - ``u_sequencer.decision_valid_q``
     - ``clk``
     - the pass decision, voided by ``cfg_load`` only when the word is a good configuration

The RTL always had bits 31 to 28 of both words, but synthesis removed their flops because
nothing read them, so release 1.3's layout holds eight fewer flops than the RTL and the change
must add them. A clear-only word has ``N`` zero, which is never good, so the pending and active
configurations and ``CFG_COUNT`` see it as they see any rejected word, and the ``CFG_ERR`` set
term leaves it out. Neither kind of word changes the pending configuration, so the registered
pass decision is voided only by a good word. Up to release 1.3 every word that the core applied
voided it for a cycle, and a word applied in the cycle of a group boundary's decision cost 2
result slots, since the buffer's bank parity turns a one-cycle slip into two. With clears sent
during a stream that would break the specified rate (bench run ``clear_throughput``, design
review Y9). The RTL, model and bench change is ``eco/release_1_4.patch``, applied on top of
release 1.1's.

The change is mapped onto the pool's kinds by a synthesis of release 1.4's top with every other
kit cell barred (``flow/ssa_engine/metal_cells.txt``) and a late derate of 1.5 in place of 1.1,
so that the changed cones stay shallow on spares that lie tens of micrometres apart. The change
stage's patch generator then takes the fan-in cones of the changed and new registers from that
netlist, and stops wherever a gate output of release 1.2's synthesized top that is still in the
layout has the same function, as the simulation of both netlists on 4,096 patterns (half of them
biased towards zeros or ones) shows. Sign-off's equivalence and ``make check-equiv`` judge the
result. On release 1.4's build this gives 45 gates and 8 flops, which read 51 nets of the
start. Release 1.1's change was 29 gates, 4 flops and 15 repair buffers. The pool holds 442
spares and 34 flops, so the change fits by count. Which kinds it uses, and the clusters, follow.

Spares
~~~~~~

``make spare-map``'s assignment places the eight flops first, from their connections, then puts
each gate that drives a register's input at that register, then the rest at the mean place of
their connections. A spare of another kind that gives the same function (AO32 with two inputs
joined serves AO21, AND5 serves AND4) counts as 30 um further than one of the cell's own kind.
The AND5 build matters because the change needs five AND4 near the ring, whose four clusters
hold one each. Without it, a build of the change put an AND4 of the ``CFG_ERR`` chain 94 um
away in c10, and that chain missed setup by 26.3 ps in the stage's own timing. The stage then
gives a new net that reaches further than 100 um a free spare buffer within 30 um of its driver,
since an x1 gate adds about 0.74 ps for each micrometre that it drives and BUFx4 0.17 ps. After
a first route, a tapped net of the start whose driver has less than 10 ps of setup slack hands
its new loads to a free spare buffer beside that driver (design review X5), and the changed nets
are routed again. Where no free buffer lies within 30 um of such a driver, the stage goes on with
a line in its log. On release 1.4's build that left two taps unbuffered, among them the core
reset register ``rst_q`` (design review Y1). The rule reads the driver's slack with the change's
own new paths included (Y2). Reading it at the start's own loads instead was tried and does not
separate them either: ``rst_q``'s load, the reset tree's first buffer, leads to changed
registers too, and read -28.4 ps, so the rule stayed. ``make tap-paths`` compares the start's
own loads of each tapped net on both finished engines: ``rst_q``'s went from 85.7 to 55.3 ps at
SS, and every start path through a tapped net keeps at least 46.5 ps.

On release 1.4's build the change takes 61 spares (45 gates, 8 flops, 6 buffers on long nets
and 2 at taps) from eight of the 17 clusters, most of them from the four clusters around the ring
and the sequencer (c12 9, c13 19, c15 14 and c16 10). The longest connection of a gate is
194 um, from the accumulator's overflow registers towards ``acc_sat_q``, which the buffer on that
net carries.

The change leaves 14 start cells whose outputs no longer drive anything, the old cones of the
changed registers (design review Y3). They stay placed, with their inputs on the start's nets,
because taking them off would rewire and reroute more of the start. Their input pins load those
nets and they switch with them, which the finished layout's timing and power include. The timer
finds no constrained path through their outputs, and ``make tap-paths`` shows the three tapped
nets whose only start load is such a cell.

Clocks, scan and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~

Each used flop takes the leaf clock net of the nearest flop of its own clock that no clock gate
drives and that clocks no input skid register, and is stitched into the scan chain behind that
flop (the ``clk`` chains for ``cfg_word``, the ``ring_clk`` chain for ``update_word``). The four
``clk`` flops stand within 3 um of their leaf's flop. The ring's registers sit in one small group,
and the free spare flops nearest to it lie 59 to 72 um away, so three ``ring_clk`` leaves are
stretched that far. ``ring_clk`` runs at 5 ns, and the pool has no delay cell, so hold on those
flops rests on the leaf's own insertion; sign-off's hold at FF judges it.

The new bits cross from ``ring_clk`` to ``clk`` as bits 27 to 0 do: the ring holds the word while
its update request is high, and the core takes it on the enable that follows its two-flop
synchronizer. The constraints bound every ``ring_clk`` to ``clk`` path by clock
(``set_max_delay`` of one core period and no hold check), so they cover the new paths unchanged.
Sign-off's crossing check names registers, and the new ones carry spare names, so
``signoff/ssa_engine_1_4.toml`` lists the four spare flops that hold ``update_word[31:28]`` as a
qualified crossing beside ``u_ring.u_shifter.update_word``.

Masks
~~~~~

No cell is added, removed, moved or resized, and the fill stays, so the base layers and V0 are
release 1.3's (``make check-masks``). The change touches M1 (via pads) to M7 and V1 to V6. M7 is
the top's highest signal layer, and the router reached it on the long nets and around the ring.
Limiting the stage to M2 to M5 was tried once and failed: the router rerouted existing wires
that lay above M5 and stopped with 3,571 violations after 13 minutes.

Speed grade
-----------

Release 1.5 is the 1.50 GHz grade (interface specification, *Speed grades*): release 1.4's
function, synthesized and laid out again at both levels for a 667 ps core period, in release
1.4's outlines, with its pins and its sixteen SRAMs in their places. The RTL is release 1.4's, with
release 1.1's and release 1.4's patches. No RTL change was needed, so release 1.5 has no patch
of its own, and no cycle count of the specification moves.

Cycle at 667 ps
~~~~~~~~~~~~~~~

Of 667 ps, the 21 ps setup uncertainty, about 50 ps of clock-to-output and 20 ps of setup of an
LVT flop at SS, and the 5% OCV leave about 525 ps of logic, 35 ps less than at 709 ps. The stages
of the Cycle section still hold one operation each. Every SRAM output still goes straight into a
register, with about 305 ps of clock-to-output at SS.

At the tile boundary, outputs leave within 200 ps (30%) and inputs get 467 ps (70%). The
``stall`` pin gets 167 ps outside and 500 ps inside. The engine's port delays stay in
picoseconds as the neighbouring blocks give them, so the inside share of each stream port falls
by the whole 42 ps: ``act_`` inputs keep 347 ps less uncertainty, ``wgt_`` 382 ps and
``res_tready`` 312 ps. The wire bound of the ring crossings follows the core period to 667 ps.

Release 1.4 at 667 ps
~~~~~~~~~~~~~~~~~~~~~

Before any change, release 1.4's finished tile and engine were timed at 667 ps on their own
parasitics (``make -f flow/grade.mk grade-paths`` and ``grade-flat``, ``runs/release_1_5_start.rst``).
The tile alone missed by 19.8 ps over 329 endpoints, the top with the tile's views by 3.3 ps over
2, and the flat engine by 19.8 ps over 2,386. Hold did not move. Every failing endpoint falls in
one of five classes:

.. list-table::
   :header-rows: 1

   * - class
     - worst, ps
     - ends
     - cause
   * - tile, multiplier (``opa_q`` to ``prod_q``)
     - -19.8
     - 108 a tile
     - 16 cells of the Booth multiplier, and 22.7 ps of clock: the operand registers sit behind
       the operand clock gate and the product register behind the pipe gate
   * - tile, partial-sum adder, row to row (``psum_q`` to ``psum_q``)
     - -18.5
     - 191 a tile
     - logic depth, 19 cells of the 24-bit adder
   * - tile, first-row adder behind ``psum_in``
     - -10.5
     - 30
     - the same adder behind the 30% input budget, in the tile alone only. The engine gives the
       path from the tile above +57.1 ps
   * - top, accumulator overflow (``stage2_sum`` to ``stage3_overflow``)
     - -3.3
     - 1
     - logic depth, 17 cells
   * - top, release 1.4's change on spare cells (``cfg_word`` to ``config_error_q``)
     - -0.5
     - 1
     - seven spare cells from two clusters, 38 ps of wire

The other classes that a faster clock was expected to reach kept their slack at 667 ps:
``res_tready`` into the result FIFO +4.7 ps (the FIFO is clocked 52 ps before the budget's
reference register), ``wgt_tready`` +4.3 ps, the loader and sequencer +4.9 ps, the stall
fan-out +21.8 ps, SRAM outputs into the feeder +158.8 ps and the ring crossings +487 ps against
their bound. The top's registers are clocked 297 ps after the clock port at SS, with 25 ps
between the earliest and the latest, and the tiles' registers 3.8 ps before the top's mean.

Fixes by class
~~~~~~~~~~~~~~

Each class is fixed at its cause, and none needs a register slice or a change of cycle count:

- Multiplier and partial-sum adder. Both stages are one operation each, and both were mapped and
  sized by release 1.0.2's synthesis for 709 ps. Release 1.5 synthesizes the tile at 667 ps
  (the Booth multiplier, the adder and their cells' Vt are chosen for the new period), and
  placement and repair run at 667 ps with the 10 ps setup margin. The clock gates' 22.7 ps stay,
  since the tree keeps its 25 ps skew bound and a gate's branch cannot be balanced without
  adding insertion delay to every register. We expected +10 ps or more.
- First-row adder. The tile's input budget stays at 30%. Derived again from the flat paths, the
  tile above leaves +57 ps on that path, so 26% would also do, but the new synthesis closes the
  path inside 30%, and keeping the share keeps the tile's views and the top's budgets as they are.
- Accumulator overflow. Synthesis and repair at 667 ps; 166 of the accumulator's ends lay within
  60 ps of failing, so the top's repair runs with the same 10 ps margin.
- Release 1.4's change on spares. Release 1.5 synthesizes the clears with the rest of the top,
  and the class is gone. The new pool is unused.
- ``res_tready`` into the result FIFO. The FIFO's output registers are clocked about 52 ps before
  the register from which the budget counts, and that stays: the path is one gate level into each
  register, and it kept +4.7 ps at 667 ps on release 1.4's layout. The new layout is repaired at
  667 ps with the same margin.
- Clock trees. The tile's tree (BUFx4 to BUFx12f, skew bound 25 ps) and the top's (skew bound
  40 ps, SRAMs hung on the register tree two levels above a leaf) are kept. No useful skew is
  used.

Vt, hold and power
~~~~~~~~~~~~~~~~~~

Synthesis and repair may spend SLVT where LVT misses, and release 1.2's recovery moves cells
back to LVT where setup slack allows. We expected the SLVT share to rise by a few points in the
tile (release 1.4: 10.2% of cells) and to stay far under the 32% limit. Hold cells do not follow
the period, so their share of cell area should stay near release 1.4's 4.8% in the tile and
5.4% at the top. At equal energy a cycle the workload would draw 389.6 mW at 667 ps, against the
goal of 397.4 mW. Of that goal the tile takes 16.97 mW, release 1.2's share of 15.65 mW scaled to
667 ps with the same 2%.

Release 1.5 came out at 12.4% SLVT in the tile and 9.3% at the top, with hold cells at 4.76% and
6.54% of cell area, and at 385.33 mW (16.72 mW a tile) by sign-off's power check. The top's hold
cells rose more than expected, from counting its input hold budgets 6 ps early (*Least hold
margin*).

The tile's outline is the chip's, so the tile starts where the grade's cells put it: 3,469 um2
of cells after the scan swap in a core of 4,755 um2 is 73.0%, one point over the 72% start that
sized the outline in release 1.0. Placement, the tree and repair bring it to about 80% at the end.

Settings
~~~~~~~~

Release 1.5 keeps release 1.2's settings at both levels (``flow/LEVEL/release_1_5.tcl``). Only
these differ:

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.4
     - release 1.5
     - reason
   * - tile core
     - from 72% utilization
     - 1,274 sites by 256 rows
     - the chip keeps the tile's outline. At 72% the tile synthesized at 667 ps came out 0.65 um
       wider and 2.16 um taller, and the engine's outline with it
   * - spare pool
     - put into release 1.2's finished layout
     - placed after the routed ECO, before the fill
     - the pool's clusters are planned on the routed layout, and the fill comes last
   * - spare reach, tile and top
     - 75 and 100 um
     - 70 and 85 um
     - derived again at 667 ps (*Spare cells*)
   * - engine's port hold allowance
     - 3 ps
     - 6 ps
     - see below

The settings that stay include the repair margins (10 ps setup, 6 ps hold, 2 ps hold on the
routed engine), the placement densities (0.72 tile, 0.60 top), the clock trees' skew bounds and
the routing adjustments. Each keeps the reason given when it was set.

Least hold margin
~~~~~~~~~~~~~~~~~

The engine's least hold margin at FF, +1.47 to +1.83 ps in releases 1.2 to 1.4, has been on
``act_tdata`` into the stream skid (``u_feeder.u_skid.head_q`` and ``spare_q``). The skid's
registers stand at the west edge and are clocked about 29 ps after the FF mean, from which the
input budgets count. With 8 ps of uncertainty and about 7 ps of hold time, those inputs need
about 44 ps of data path, so the routed ECO pads them with delay cells up to its margin. The
flow times both corners in one session and counts the budgets from a register that sign-off,
which times FF alone, does not take, so the routed ECO counts those budgets 3 ps earlier. The
margin that sign-off reads is what is left of those 3 ps. On release 1.5's first layout it read
-0.4 ps on ``act_tdata[549]``, so release 1.5 counts them 6 ps earlier. Sign-off then reads
+6.26 ps at FF, on a path inside the feeder, and the stream inputs keep more. The allowance is a
margin between the two timers, not a cure: repairing those inputs in a session that holds the
FF corner alone, with the SDC as written, would remove the difference, and was not built
(design review Z3).

RTL freeze
----------

The RTL and the SRAM and clock-gate models were frozen at commit 81600af, the last commit that
changed ``rtl/`` or ``sim/``. Every later change to them needs a reason from a sign-off report, a
review finding or a failing test, stated in its commit message. The testbench, the constraints
and the flow may change without that. Release 1.1's change is a patch on the frozen RTL, for the
reason given under Accumulator and stall.
