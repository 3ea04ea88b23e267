Interface specification
=======================

``ssa_engine`` multiplies a stream of INT8 activation vectors by stationary sparse INT8
weights and accumulates INT32 results per output vector. This note gives everything that is
visible at the engine's ports and in its programmer-visible registers, so that a testbench
can be written from it alone. The parameter ``COLS`` is 6, so the array is 32 rows by 12
columns.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 709 ps or 667 ps by speed grade
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``act_tdata``
     - in
     - 1024
     - ``clk``
     - one activation vector
   * - ``act_tvalid``, ``act_tlast``
     - in
     - 1, 1
     - ``clk``
     - AXI4-Stream valid, last vector of a pass
   * - ``act_tready``
     - out
     - 1
     - ``clk``
     - AXI4-Stream ready, registered
   * - ``wgt_tdata``
     - in
     - 128
     - ``clk``
     - one weight word (one array row)
   * - ``wgt_tvalid``, ``wgt_tlast``
     - in
     - 1, 1
     - ``clk``
     - valid, last word of a set
   * - ``wgt_tready``
     - out
     - 1
     - ``clk``
     - registered
   * - ``res_tdata``
     - out
     - 384
     - ``clk``
     - 12 INT32 results, registered
   * - ``res_tvalid``, ``res_tlast``
     - out
     - 1, 1
     - ``clk``
     - valid, last result of a group, registered
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - ready from the drain
   * - ``ring_clk``
     - in
     - 1
     - 
     - configuration ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, synchronous
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - in
     - 1, 1, 1
     - ``ring_clk``
     - ring data, shift enable, update request
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - ring data to the next engine, registered
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable and clock-gate test enable; held low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48, 48
     - 
     - scan chains: bits 0 to 31 are the tiles' chains, 32 to 46 the top's ``clk`` chains,
       47 the top's ``ring_clk`` chain. ``scan_out`` is low in the RTL.

All stream outputs come straight from registers, and every stream input is registered at the
edge. A transfer completes on a rising edge of ``clk`` where valid and ready are both high.

Speed grades
~~~~~~~~~~~~

The engine comes in two speed grades with the same function, ports, outline and pins. Releases
1.0 to 1.4 are the 1.41 GHz grade and release 1.5 is the 1.50 GHz grade. Both are timed at SS,
0.63 V and 100 C with 5% OCV, 21 ps of setup and 8 ps of hold uncertainty, and hold is met at FF
as well.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.41 GHz
     - 1.50 GHz
   * - ``clk`` period at SS
     - 709 ps
     - 667 ps
   * - ``act_`` port delay outside, in and out
     - 320 ps
     - 320 ps
   * - ``wgt_`` port delay outside
     - 285 ps
     - 285 ps
   * - ``res_`` port delay outside, and ``rst_n``
     - 355 ps
     - 355 ps
   * - ``ring_`` port delay outside, on ``ring_clk``
     - 2.0 ns
     - 2.0 ns
   * - wire bound between ``ring_clk`` and ``clk`` registers
     - 709 ps
     - 667 ps
   * - workload power at TT, at most
     - 350.2 mW
     - 397.4 mW

Port delays count from the mean arrival of the port's clock at the engine's registers. The ring
clock stays at 200 MHz and scan shift at 100 MHz in both grades. Throughput (384 MACs a cycle,
with the 32-cycle weight load hidden), the 33-cycle latency of an array column and the stall that takes
effect in the cycle it is asserted are the same in both grades. The 1.50 GHz grade's power
limit is release 1.4's energy a cycle on the workload (259.8 pJ, 366.49 mW at 709 ps) at 667 ps,
with 2% added for the faster grade's sizing.

Data formats
------------

Activations. ``act_tdata[32*r + 8*ch +: 8]`` is channel ``ch`` (0 to 3) of array row ``r``
(0 to 31), a signed INT8.

Weights. A weight set is 32 words, word ``i`` for array row ``i``, sent in order 0 to 31.
``wgt_tdata[10*c +: 10]`` is the field of array column ``c`` (0 to 11): bits 7 to 0 hold the
signed INT8 weight and bits 9 and 8 the channel index. Bits 127 to 120 are ignored.

Results. ``res_tdata[32*c +: 32]`` is the signed INT32 result of column ``c``.

Columns 0 to 5 are the west tile column and 6 to 11 the east.

Function
--------

A pass applies one weight set to ``N`` consecutive vectors. For vector ``v`` of pass ``p``
the column sum is

.. math::

   S_{p,v,c} = \sum_{r=0}^{31} a_{p,v}[r][x_{p,r,c}] \cdot w_{p,r,c}

where ``x`` and ``w`` are the index and weight of row ``r``, column ``c`` in the pass's set.
Each product is exact (16 bits) and the sum is exact in 24 bits, since its magnitude is at
most 32 x 16,384.

A group is ``P`` passes of the same length ``N``. Entry ``v`` (0 to ``N``-1) of the
accumulator starts at zero in the first pass of a group and takes

``acc = sat32(acc + S)``

in every pass, where ``sat32`` clamps to the range -2^31 to 2^31-1 after each addition.
The status bit ``ACC_SAT`` records that an addition was clamped (see Saturation flag).
After the last pass of the group the engine sends ``N`` results, entry 0 first, with
``res_tlast`` high on entry ``N``-1. Results of a group always leave in that order, and groups
leave in the order in which they ran.

Vectors are consumed in arrival order: pass ``p`` of the stream takes the next ``N``
vectors. Groups follow each other with no gap and no separator.

Weight sets
~~~~~~~~~~~

The weight store holds eight sets, kept as a queue in arrival order. How passes use them is
set by the configuration field ``SETS``:

* ``SETS`` = 0 (streamed). Every pass uses the set at the head of the queue, and the set is
  freed once the last of its words has been loaded into the array.
* ``SETS`` = K, 1 to 8 (resident). Pass ``j`` of every group (``j`` counted from 0 in each
  group) uses set ``j mod K`` counted from the head. No set is freed while this configuration
  is active. When a configuration takes effect, an identical one included, the K resident
  sets of the one before are freed.

A pass starts only once its set is available, so in resident mode the first pass waits for
K sets. Because the sets of the configuration before are freed first, a resident configuration
of any K fits the store. A set that is written while another pass computes is
loaded in that time, and a set that is still arriving may be loaded word by word as it
arrives. The writer accepts a word whenever a slot is free and the loader does not read the
store in that cycle, so at most eight sets are held, the one being loaded included.

Framing and ``tlast``
~~~~~~~~~~~~~~~~~~~~~

The engine frames passes by counting ``N`` vectors and sets by counting 32 words. The
``tlast`` inputs do not change the framing. ``act_tlast`` is expected high on the last
vector of each pass and low elsewhere, and ``wgt_tlast`` high on word 31 of each set and low
elsewhere. Every mismatch sets a sticky status bit (``ACT_TLAST_ERR`` or ``WGT_TLAST_ERR``),
and the data are used as counted. ``ACT_TLAST_ERR`` is set when the feeder reads the
vector, and ``WGT_TLAST_ERR`` when the word is written into the weight store.

Throughput
~~~~~~~~~~

With results drained at full rate the engine consumes one vector per cycle (384 MACs per
cycle) in each of these cases:

* passes of 32 to 128 vectors with resident sets;
* passes of 32 to 128 vectors with a new streamed set for every pass, when the ``wgt`` stream
  delivers each set's 32 words at one word per cycle while the previous pass computes.

These rates hold in steady state. A stream that starts from idle can lose empty slots once,
at its first group boundary (after the last vector of its first group), and never more than
32. No later boundary of the stream loses a slot while both input streams and the drain keep
the full rate. The count follows from these rules of the schedule:

* A vector is written into the activation buffer in the cycle after it is accepted, or a cycle
  later when the bands read its bank in that cycle. Band 0 can issue it two cycles after the
  write at the earliest, and only in a cycle of its bank.
* The first pass of a group that starts a new configuration is scheduled while the
  configuration is pending, without waiting for vectors, once the first word of its set has
  been accepted (resident: once all ``K`` sets are stored). The first pass of a later group
  under the same configuration is scheduled two cycles after one of the group's vectors is
  written.
* From the cycle in which a pass is scheduled, its set goes into the array at one word per
  cycle, in 32 cycles. A streamed set goes in word by word as it arrives, so it is complete in
  the array in the cycle after its last word is accepted. Resident sets wait until all ``K``
  are stored, so the first is complete in the array 33 cycles after the last of their words is
  accepted.
* A pass starts only once its set is complete in the array.

The second group's first vector therefore starts at the earliest 34 cycles after its write,
while the first group runs at one vector per cycle from the start of its first pass. The first
group boundary costs 32 slots less the cycles for which the first pass waited for its set after
it could have started, and nothing when that wait was 32 cycles or more. The wait is always
even, because both of its ends fall in cycles of the first vector's bank. Once the boundary has
passed, the buffer is at least 32 vectors ahead of band 0, which covers the load of every later
set.

For a stream that starts under a new configuration, the wait follows from the lead ``d``, the
number of cycles from the acceptance of the last word of the first pass's set (resident: of the
last of the ``K`` sets) to the acceptance of the first vector. The lead is negative when the
vector comes first. ``b`` is 1 when the buffer writes the first vector a cycle late, and 0
otherwise.

.. list-table::
   :header-rows: 1

   * - start of the stream
     - empty slots at the first group boundary
   * - new configuration, streamed sets
     - :math:`2\lfloor (d + 34 + b)/2 \rfloor`, limited to 0 to 32
   * - new configuration, resident sets
     - :math:`2\lfloor (d + 2 + b)/2 \rfloor`, limited to 0 to 32
   * - configuration already in effect, with the sets stored or arriving with the vectors
     - 0, and the first pass waits the 32 cycles of its load instead

The first two rows assume that the update reached the core before the first word of the
stream's sets, and that the engine was idle. ``b`` can be seen at the port. When the second
vector is offered in the cycle after the first is accepted, ``act_tready`` is low two cycles
after that acceptance exactly when ``b`` is 1.

``b`` can also be predicted from the core reset. Cycles are counted from 0, the first cycle
after the reset ends (the one that follows the first edge that samples ``rst_n`` high). The
bands read bank 0 in cycle 0, and the bank changes on every edge that ends a cycle in which the
engine is not stalled. A stalled cycle (one in which back-pressure holds the array, the feeder
and the accumulator) keeps its bank for the next cycle, and the writer may then use either
bank. The vectors accepted since the reset are written into banks 0 and 1 in turn, starting
with bank 0. A first vector that is vector ``m`` since the reset (counted from 0) and is
accepted in cycle ``a`` therefore has ``b`` = 1 exactly when cycle ``a`` + 1 is not stalled
and the bands read bank ``m`` mod 2 in it. The engine is never stalled before the first cycle
in which ``res_tvalid`` is high while ``res_tready`` is low. For a first vector accepted before
that cycle, ``b`` is 1 exactly when ``a`` + ``m`` is odd, so the first stream after a reset has
``b`` = 1 when its first vector is accepted in an odd cycle.

Some common starts:

* A streamed set stored before the first vector (``d`` of -2 or more) costs 32 slots, because
  the set is already in the array when the vector arrives and the first pass does not wait.
* A streamed set whose first word is accepted in the same cycle as the first vector (``d`` =
  -31) costs 2 slots, or 4 when ``b`` is 1.
* A resident set costs ``d`` + 2 slots for an even lead from 0 to 30, ``d`` + 1 for an odd lead
  from 1 to 29, or ``d`` + 3 when ``b`` is 1, and 32 from a lead of 30 on. The resident load
  starts only once the sets are stored, so a shorter lead holds the first pass for longer and
  leaves fewer slots to the boundary.

A host can plan with at most 32 empty slots per stream, all at the first group boundary. A host
that must apply a configuration to a known group, and so writes the sets before the vectors,
pays that cost once per stream.

An empty buffer, a late weight set or a pending group start never stalls the engine. The
array then receives empty slots and keeps draining, so the results of every vector that has
been accepted always appear without further input.

Back-pressure
~~~~~~~~~~~~~

``res_tready`` low fills the result FIFO, which freezes the array, the feeder and the
accumulator within two cycles. The input streams keep filling the 512-vector activation buffer
and the weight store while the engine is frozen, and ``act_tready`` and ``wgt_tready`` fall when
those are full. ``act_tready`` also falls for single cycles in which the writer waits for its
bank, and ``wgt_tready`` while the loader reads the weight store. No result is lost or
repeated, whatever the pattern of ``res_tready``.

Configuration ring
------------------

The ring carries a 32-bit configuration into the engine and a 32-bit status word out of it.
Engines are daisy-chained from ``ring_out`` to ``ring_in``. All ring inputs are sampled on the
rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_update``
     - action on the edge
   * - 1
     - x
     - shift: ``sr <= {ring_in, sr[31:1]}``; ``ring_out`` shows ``sr[0]``
   * - 0
     - 1
     - update: if no transfer is in progress, ``sr`` is sent to the core; otherwise ignored
   * - 0
     - 0
     - capture: ``sr`` loads the latest status word

A host therefore shifts the configuration in least significant bit first, 32 edges an
engine, and gives the update on the edge right after the last shift. The status word that
was captured before shifting began comes out on ``ring_out``, least significant bit first.
An update that is sent to the core is held, unchanged, until the core has taken it. Outside the
resets (see Resets), the core takes and applies it within five ``clk`` cycles of the update
edge, and ``RING_BUSY`` is high on every capture until the handshake has completed, at most
eight ``ring_clk`` cycles after the update edge. A second update issued before the transfer is
complete (``RING_BUSY`` high) is ignored.

Configuration word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
     - meaning
   * - 7:0
     - ``N``
     - 32 to 128
     - vectors per pass
   * - 23:8
     - ``P``
     - 1 to 65,535
     - passes per group
   * - 27:24
     - ``SETS``
     - 0 to 8
     - 0 streamed, K resident sets
   * - 28
     - ``CLR_ACT_TLAST_ERR``
     - 0, 1
     - clear ``ACT_TLAST_ERR`` (release 1.4; reserved before)
   * - 29
     - ``CLR_WGT_TLAST_ERR``
     - 0, 1
     - clear ``WGT_TLAST_ERR`` (release 1.4; reserved before)
   * - 30
     - ``CLR_CFG_ERR``
     - 0, 1
     - clear ``CFG_ERR`` (release 1.4; reserved before)
   * - 31
     - ``CLR_ACC_SAT``
     - 0, 1
     - clear ``ACC_SAT`` (release 1.4; reserved before)

A word with a field out of range is rejected in the core: it sets ``CFG_ERR`` and changes
nothing else, apart from the clears below.

Clearing the sticky flags
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4, bits 31 to 28 clear the four sticky status flags one by one, so that a host
that has read a flag can clear it without a core reset, which would also empty the buffers, the
result FIFO and the running group. Releases before 1.4 ignore these bits. The core acts on a
word on the ``clk`` edge on which it applies it, the edge on which a configuration in it would
become pending, and that edge is the change for the lag rule of the status word. The cases:

* **Clear-only word.** A word with ``N`` (bits 7:0) zero and at least one clear bit set only
  clears. ``N`` zero is never a valid configuration, so the core tells the two apart by it:
  the word changes neither the configuration in effect nor the pending one, does not count in
  ``CFG_COUNT`` and does not set ``CFG_ERR``. Bits 27 to 8 of such a word are ignored.
* **Clear and configure.** A word with ``N``, ``P`` and ``SETS`` in range and clear bits set
  is a configuration, which waits as pending as any other, and on the same edge it clears the
  flags that it names.
* **Clear in a rejected word.** A word with ``N`` non-zero and a field out of range (or ``N``
  zero and no clear bit) is rejected and sets ``CFG_ERR``. The other flags that it names are
  cleared; its ``CLR_CFG_ERR`` has no effect, since the set wins (next case).
* **Set and clear on one edge.** A flag that its own condition sets on the edge that clears it
  stays set: the set is never lost. A ``tlast`` error, a clamped entry taken by the
  accumulator, or a rejected word on that edge leaves its flag set.
* **While the stall holds.** The clear does not wait for the stall. An entry that the stall
  holds sets nothing until the edge that takes it (see Saturation flag), so a clamped entry
  held across the clear sets ``ACC_SAT`` again when it is taken.
* **Resets.** ``rst_n`` clears every flag and wins over a clear on the same edge. An update
  whose transfer is in progress when a reset asserts is applied after both resets have ended,
  with the held word, or not at all (see Resets): a host that needs the clear to take effect
  reads the status after the reset and sends it again. ``ring_rst_n`` does not clear the flags
  and does not drop a word that the core has taken.
* **A second update while** ``RING_BUSY`` **is high** is ignored as always, its clears with it.
  A host sends a clear only while ``RING_BUSY`` is low and can confirm it by a capture taken
  after the lag.
* **During a stream.** A clear-only word and a rejected word leave the pending configuration
  as it is, so they do not disturb the schedule: the result stream keeps one beat a cycle
  across every group boundary while they arrive. Release 1.3 could lose 2 slots at a boundary
  to a rejected word that the core applied in the cycle of that boundary's pass decision.
* **When it shows.** A capture taken at least 12 ``ring_clk`` cycles after the edge that
  cleared a flag shows it clear, unless the flag was set again since. The core takes and
  applies a word within five ``clk`` cycles of the update edge, so a capture at least 14
  ``ring_clk`` cycles after the update edge shows the clear.
* **Earlier hosts.** Earlier releases ignored bits 31 to 28. A host written for them that
  keeps these bits zero sees no change: every such word, the all-zero word (rejected, as before)
  included, is handled as before. A host that wrote ones there now clears the flags that they
  name, and its words with ``N`` zero and a one there, which earlier releases rejected with
  ``CFG_ERR``, now only clear.

When a configuration takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration that reaches the core waits as pending (``CFG_PENDING`` high). It takes
effect when the engine schedules the first pass of a new group, which it does when the weight
loader starts to load that pass's set. The running group always finishes with the
configuration it started with, and its results keep its ``N``. A newer pending configuration
replaces an older one that has not yet taken effect. Each time a configuration takes effect
``CFG_COUNT`` increments, and ``GROUPS_DONE`` tells how many groups had left before.

When no configuration has taken effect since the core reset (``CFG_VALID`` low) the engine
runs no pass: it accepts vectors and weight sets into its buffers and waits. A host that needs
an update to apply to a known group either updates while the engine is idle, or stops the
activation stream at the group boundary and sends the update once the running group's last
pass has started (its first results can serve as the sign), then sends the set of the next
group's first pass (all ``K`` sets in resident mode), and waits until ``CFG_COUNT`` shows the
update before sending that group's vectors. An update sent earlier takes effect at the first
group boundary after it arrives.

Without an update, the engine starts the next group under the same configuration once one of
that group's vectors is buffered. In resident mode the sets stay in place across such groups.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``CFG_COUNT``
     - configurations that took effect since the core reset, modulo 16
   * - 4
     - ``CFG_PENDING``
     - a configuration waits for a group boundary
   * - 5
     - ``CFG_VALID``
     - a configuration is in effect
   * - 6
     - ``ACT_TLAST_ERR``
     - sticky: ``act_tlast`` disagreed with the count
   * - 7
     - ``WGT_TLAST_ERR``
     - sticky: ``wgt_tlast`` disagreed with the count
   * - 8
     - ``CFG_ERR``
     - sticky: a configuration word was rejected
   * - 9
     - ``RING_BUSY``
     - ring side: an update is being transferred to the core
   * - 25:10
     - ``GROUPS_DONE``
     - groups whose last result has been accepted on ``res``, modulo 65,536
   * - 26
     - ``ACC_SAT``
     - sticky: an accumulator entry with a clamped column sum was written back or pushed to
       the result FIFO
   * - 31:27
     - 
     - zero

Bits 8 to 0 and 26 to 10 are core state that the ring side copies over a handshake with held
data, so they lag the core by at most 12 ``ring_clk`` cycles. A capture taken at least 12
``ring_clk`` cycles after a change in the core shows it, unless a reset came between them
(see Resets). Bit 9 is ring-side state. Release 1.0.2 has no ``ACC_SAT``, and its bit 26 is
zero like bits 31 to 27.

Saturation flag
~~~~~~~~~~~~~~~

``ACC_SAT`` tells the host that a result may differ from the exact sum of its group, because
``sat32`` clamped an addition on the way. An addition clamps when ``acc + S`` lies outside
-2^31 to 2^31-1. The first pass of a group adds to zero and never clamps.

The accumulator takes an entry on a ``clk`` edge without stall. On every pass but the last it
writes the entry back, and on the last pass it pushes the entry into the result FIFO instead.
``ACC_SAT`` is set on the edge that takes an entry in which any of the 12 columns clamped:

* A clamp on an early pass sets it, also when later passes bring the sum back into range and
  the result leaves as an ordinary number.
* A clamp on the last pass sets it, and the result leaves at the limit.
* A sum that lands exactly on -2^31 or 2^31-1 is not a clamp and sets nothing.
* While the stall holds an entry, nothing is set. The entry sets the flag once, on the edge
  that takes it, and that edge is the change for the lag rule above.

``rst_n`` clears the flag, and from release 1.4 so does a configuration word with
``CLR_ACC_SAT`` set (see Clearing the sticky flags); a clamped entry taken on the edge of that
clear leaves the flag set. Before release 1.4 only ``rst_n`` cleared it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 64 ``clk`` cycles
     - stream skid buffers, the activation buffer and weight store pointers (their contents
       are discarded), the configuration (active and pending), counters, sticky errors and
       ``ACC_SAT``, the result FIFO, the stall, the core side of both ring handshakes; the
       array is flushed with empty slots while ``rst_n`` is held. From release 1.4 the
       configuration word's clear bits also clear the sticky flags one by one, without a
       reset
     - SRAM contents, which are never read before they are written again
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the shift register (``ring_out`` low), the ring side of both handshakes and its status
       copy, ``RING_BUSY``
     - the held update word; the core's configuration, ``ACC_SAT`` and everything else in the
       ``clk`` domain

``rst_n`` is registered once inside the engine. From the edge at which that register asserts
(the first rising edge of ``clk`` that samples ``rst_n`` low) ``act_tready``, ``wgt_tready``
and ``res_tvalid`` are low until the register deasserts. A beat that completes on that same
edge was accepted before the reset, and the reset discards it together with all other
buffered data. On the first edge that samples ``rst_n`` high, ``act_tready`` and
``wgt_tready`` rise, so a beat offered in the next cycle completes on the edge after it.
The ring side behaves alike: while its registered reset is asserted, ``ring_shift`` and
``ring_update`` are ignored.

Both resets are applied together at power-up, because the ring side holds the update word
and its handshake state until ``ring_rst_n`` clears them. They are applied together after scan
shift too, because shift loads every register with chain data, the sticky status bits included.

A capture taken during a core reset, or less than 4 ``ring_clk`` cycles after ``rst_n``
rises, may show any mix of the status before the reset and the reset status. The ring side
can keep its last copy through the whole reset, so this holds for a reset of any length. Later
captures show the reset status, with ``ACC_SAT`` clear, and later changes with the usual lag.

After ``ring_rst_n`` alone the status copy starts again. Numbering the ``ring_clk`` edges from 1
at the first one that samples ``ring_rst_n`` high:

* Captures on edges 1 to 4 read zeros in every bit but ``RING_BUSY``.
* Edge 4 loads the first copy, which captures on edges 5 to 8 read. The core took that word
  before the ring reset ended, so it shows every change made at least 12 ``ring_clk`` cycles
  before ``ring_rst_n`` fell, and may show later ones.
* Edge 8 loads a word that the core took after the ring reset. Captures from edge 9 on show
  every change made before edge 5, and later changes with the usual lag.

``ACC_SAT`` stays set in the core through a ring reset. If it was set at least 12
``ring_clk`` cycles before ``ring_rst_n`` fell, captures from edge 5 on show it, and if it was
set before edge 5, captures from edge 9 on show it.

``rst_n`` alone leaves the engine without a configuration, so it runs nothing until the next
update. ``ring_rst_n`` alone never changes the core's configuration. An update whose transfer
is in progress when either reset asserts is completed after both resets have ended, with the
held word, or not at all; which of the two happens is free, and in both cases no other word
than the one shifted in is applied. An update issued while ``rst_n`` alone is held is applied
after the core reset ends.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - buffer writer and feeder on one activation SRAM bank
     - The feeder reads one bank a cycle (vectors of one parity, all four bands alike) and the
       writer writes the other. A vector is readable on the edge after it is written. A slot
       is reused only after its read data has been captured, so a stall never exposes an
       overwritten vector.
   * - weight writer and loader on the weight SRAMs
     - The loader has priority. A word written in the cycle in which the loader needs it is
       forwarded to the array in that cycle. A set's slot is freed only after its last word's
       read data has been captured.
   * - accumulator read and write of one entry
     - Entry ``v`` is read at least ``N``-2 cycles after it is written, so no bypass is needed.
   * - ring update and core capture
     - The core captures the held word only while the ring's request is high, and the ring
       changes the held word only while no request is outstanding.
   * - a beat on the edge that enters reset
     - Accepted, then discarded by the reset (see Resets).
   * - a clamped entry and ``rst_n`` on ``ACC_SAT``
     - The reset wins. An entry taken on the edge that enters reset may set the flag, and the
       reset clears it on the next edge.
   * - a flag's set and its clear bit (release 1.4)
     - The set wins: a flag set on the edge of its clear stays set.
   * - a clear bit and ``rst_n`` (release 1.4)
     - The reset wins, and clears every flag.
   * - result FIFO space and the stall
     - The stall follows FIFO space alone, so results are never dropped.
