Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given
only the requirements and the plan. Each finding below comes with the case that fails, and
the plan was fixed before the RTL was written. A second round of cases, found by reading the
plan and the requirements without running anything, is in the lower table (S1 to S5). S6 was
raised later by a failing run of the release 1.0.1 build. Release 1.1 (the saturation flag,
put in by a functional ECO) was reviewed in the same way, with the requirements and the changed
plan and interface specification only (V1 to V9). Release 1.2's power recovery was reviewed by
two reviewers given the requirements and the changed plan, who also ran the project's own checks
on the first release 1.2 build (W1 to W6). Release 1.3's spare cells were reviewed by one reviewer
who had no part in their plan, given the requirements and the changed plan, who also ran the
project's checks and probes of their own on the first release 1.3 build (X1 to X9), and release
1.4's clears in the same way on the first release 1.4 build (Y1 to Y9). Y10 and Y11 were raised
while the bench runs for Y7 to Y9 were written, by an engineer who had no part in the RTL. Release
1.5, the 1.50 GHz grade laid out anew at 667 ps, was reviewed by one reviewer in the same way on
the first release 1.5 build, with probes of their own (Z1 to Z9). Each row names the testbench
run (``+test=NAME`` of ``tb/ssa_engine_tb.sv``) or the flow run that covers it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Row 0 swaps weights one stage off at a pass boundary: the last vector of pass ``p``
       multiplies the new weight and the first vector of pass ``p+1`` selects the old index.
     - serious
     - ``active_q`` copies the shadow on the edge that loads the flagged first vector into
       ``act_q``, and the operand stage registers its own (Booth-recoded) weight.
     - ``boundaries``: back-to-back passes at N = 32 with a different index and weight in
       every PE and pass, checked at every boundary vector.
   * - R2
     - A new set every pass at N = 32 needs 64 accesses a pass on the single-port weight SRAMs,
       which halves the rate.
     - serious
     - Loader priority, and a word written in the cycle the loader needs it is forwarded.
     - ``workload`` (FIGURE ``macs_per_cycle``, N = 32, a new set every pass), ``throughput``
       (N = 128 with streamed and with resident sets, each rate a FIGURE and held to the
       interface specification's startup cost), ``boundaries`` (N = 48).
   * - R3
     - A stall drops read data that is in flight, since the kit's SRAM models do not hold
       their output and the unfrozen writer may write the bank.
     - serious
     - Read data is captured on the edge after the read whatever the stall does, with a catch
       register; SRAM models behave as the kit's.
     - ``stalls``: stall bursts at every phase with both streams writing.
   * - R4
     - Stalling on an empty buffer strands the last pass inside the array and blocks the tile
       flush during reset.
     - serious
     - An empty buffer or a late set gives empty slots; the stall comes from result FIFO space
       alone; a tag delay line marks real sums.
     - ``drain``: one pass followed by silence gives all N results; ``resets``.
   * - R5
     - An odd pause of band 0 leaves bands on different banks for up to 24 cycles and blocks
       the writer.
     - serious
     - Band 0 reads a vector only in a cycle of matching parity, so every pause is even.
     - ``drain``: one-cycle act gaps at a pass boundary and mid-pass, then the acceptance rate.
   * - R6
     - A registered ready takes a beat on the edge that enters reset, and the beat is lost.
     - serious
     - ``rst_n`` is registered once, ready and valid are low from the edge at which that
       register asserts, and a beat taken on that edge is discarded by specification.
     - ``resets``: a beat offered in the cycle ``rst_n`` falls, and a transfer in the first
       cycle after each reset.
   * - R7
     - The 8 x 8 multiply stage has no margin at SS with LVT (estimate).
     - serious
     - Booth-recoded stationary weight; one PE synthesized and placed first.
     - ``runs/pe_alone.rst``: the PE meets 709 ps with LVT alone; tile runs in ``runs/``.
   * - R8
     - A registered ``act_tready`` cannot see a bank conflict in the cycle a beat lands.
     - minor
     - Two-entry skid buffers on ``act`` and ``wgt``.
     - ``workload`` and ``stalls`` (random gaps, full rate).
   * - R9
     - A 10% SRAM derate is too small against the kit's typical-to-SS ratio, and SRAM input
       hold would cost about 4% of the top's area in buffers.
     - minor
     - SRAM derates of 1.4 late at SS and 0.7 early at FF; SRAMs clocked about 25 ps early.
     - ``constraints/ssa_engine_func.sdc`` and ``flow/ssa_engine/clock.tcl``; sign-off of the
       engine, ``runs/ssa_engine_signoff.rst`` (delay cells 6.55% of cell area in
       ``runs/ssa_engine_route.rst``).
   * - R10
     - Data crosses the buffer SRAMs on M6 only.
     - minor
     - No power straps on M6 over those macros, and only two-row via stacks through M6 there.
     - ``flow/ssa_engine/pdn.tcl``; global route with no overflow in
       ``runs/ssa_engine_route.rst`` and ``runs/ssa_engine_signoff.rst``.
   * - R11
     - Four 84 um SRAMs at the 88 um tile-row pitch are 6 um taller than the array.
     - minor
     - The strips above and below absorb it.
     - ``flow/ssa_engine/floorplan.tcl``; the SRAM column spans 342 um against the array's
       315 um (``doc/plan.rst``, floorplan).
   * - R12
     - INT32 saturation is unreachable with a short pass count.
     - minor
     - 16-bit pass count.
     - ``saturate``: full-scale products over enough passes to clamp both ways.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - With a full ring, a read reissued after a stall of two or more cycles returns a vector
       that the writer has already put in its slot.
     - serious
     - Already handled: reads are never reissued. Read data is captured on the edge after
       the read, and a slot or set is freed only after that capture.
     - ``stalls``: a full 512-vector buffer and stalls of two or more cycles.
   * - S2
     - No rule says when a new configuration takes effect, so the feeder and the accumulator
       can use different ``N`` at a group boundary.
     - serious
     - Fixed in the specification: a configuration takes effect when the first pass of a new
       group is scheduled; ``N`` and the group flags travel with each slot to the accumulator;
       ``CFG_COUNT``, ``CFG_PENDING`` and ``GROUPS_DONE`` report it.
     - ``config``
   * - S3
     - Reuse and retirement of weight sets are undefined.
     - serious
     - Fixed in the specification: ``SETS`` = 0 streams a set per pass and frees it after it
       is loaded; ``SETS`` = K keeps K resident sets until the next configuration, an
       identical one included, takes effect.
     - ``boundaries`` and ``config`` (streamed and resident groups)
   * - S4
     - Resetting one clock domain alone can load a false configuration or lose the real one.
     - serious
     - Fixed: four-phase level handshakes with held data that has no reset. ``ring_rst_n``
       alone never changes the core's configuration; ``rst_n`` alone clears it.
     - ``resets`` and ``transfer`` (a ring reset in each cycle of an update transfer)
   * - S5
     - The top's IR analysis loads the grid with the SRAMs and the top's own cells and leaves
       out the eight tiles.
     - serious
     - The top's analysis adds each tile's power from the sustained workload at its supply
       pins, and the IR sum of both levels is checked against 3%.
     - The engine's sign-off run takes each tile's power from the tile's own run;
       ``make check-ir`` sums both levels per rail (``runs/ssa_engine_signoff.rst``).
   * - S6
     - A resident set stored 0 to 24 cycles before the first vector cost 4 to 28 empty slots at
       the first group boundary, where the interface specification stated 32 for every stored
       set (``make check-stored-sets`` of the release 1.0.1 build, commit 9b23b50). The results
       were exact.
     - minor
     - The startup cost is a performance statement, not function: a host relies on which
       configuration and set each group uses. The design loses fewer slots than was stated, so
       the specification was corrected to the schedule's rules (*Throughput*) and the RTL was
       not changed.
     - ``make check-stored-sets`` (``stored_sets``: every lead from 0 to 32 cycles in both modes,
       streamed sets arriving with the vectors, resumed streams), passing at commit 4110d94
       (``runs/stored_sets.rst``).

Release 1.1
-----------

The review looked for faults across the resets, the clock crossing and mode changes, with cases
worked by hand and, for the lag, a small event model of the handshake. It found the lag bound
with the added register stage sound: the worst capture that shows a change is on the 10th
``ring_clk`` edge with the core's restart delay as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The interface specification still said bits 31 to 26 are zero and did not define the
       bit, so a testbench written from it expects 0 after a clamp on pass 4,096 of a group of
       -128 x -128 products. It left open a sum that lands exactly on a limit, a clamp on a
       middle pass and the order against ``GROUPS_DONE``.
     - serious
     - Specified (*Status word*, *Saturation flag*, *Resets*, *Ordering where requests meet*):
       set by a write-back or push of an entry with a clamped column, never by a sum on a
       limit, only ``rst_n`` clears it.
     - ``acc_sat`` (limits by write-back and push, last pass only, the stall edge, both resets
       alone, the lag) and ``saturate`` (clamps on early passes, result back in range), each
       failing on its own bad design (``runs/acc_sat_bench.rst``)
   * - V2
     - After ``ring_rst_n`` alone the first copy holds a word that the core took before the
       ring reset ended, so a capture 21 ``ring_clk`` cycles after a clamp made during a
       20-cycle ring reset still reads 0.
     - serious
     - The specification now states what captures read on each edge after a ring reset alone
       (zeros on edges 1 to 4, the old word on 5 to 8, every change made before edge 5 from
       edge 9). The RTL is unchanged: bits 8 to 0 and 25 to 10 have behaved so since release
       1.0, and the flag was asked for with the same lag as theirs.
     - ``acc_sat``: edge 4 reads zero, edge 5 shows a flag set before the ring reset, and with
       the ring reset held across a clamp edge 9 shows it
   * - V3
     - A new flop placed by distance can take the leaf clock of a gated neighbour, and then a
       stall or an idle accumulator freezes it.
     - serious
     - The change stage takes the clock of each new flop from the new netlist, stops if that is
       a clock gate, and hangs the flop only on a leaf that no clock gate drives.
     - Sign-off ``equiv`` and ``rtl`` on the ECO netlist (clock gates are proved as enables),
       ``make check-equiv``
   * - V4
     - A new flop stitched behind a synchronizer's first stage loads a node that can be
       metastable.
     - minor
     - The change stage never stitches behind a synchronizer's first stage or behind the last
       flop of a chain.
     - Sign-off ``crossings`` on the ECO netlist, ``make check-scan-shift``
   * - V5
     - Copying whole fan-in cones could copy the adders' carry logic.
     - minor
     - Cones are cut at the layout's registers and ports, so the overflow OR takes the
       ``stage3_overflow`` flops as inputs (29 gates in all).
     - ``runs/release_1_1_eco.rst``
   * - V6
     - A chain that gains an inverting scan flop grows by one and flips its output.
     - minor
     - The scan shift check traces every chain from the final netlist.
     - ``make check-scan-shift`` (chains 42, 43 and 47 at 958, 959 and 92 flops)
   * - V7
     - The core reset clears ``status_hold`` while the ring side may be loading it.
     - minor
     - None: a capture during a core reset or within 4 ``ring_clk`` cycles after it may show
       any mix, as specified since release 1.0.
     - ``acc_sat`` (``rst_n`` alone in mid-traffic) and ``resets``
   * - V8
     - Scan shift loads the sticky flag, so ``rst_n`` is not its only writer.
     - minor
     - The specification asks for both resets after scan shift (*Resets*).
     - Specification only
   * - V9
     - A clamp needs at least 4,096 passes of one group, too long for short bench runs.
     - minor
     - The bench preloads accumulator entries near the limits through its backdoor, so a
       clamp takes a few passes.
     - ``acc_sat`` (7,896 cycles), ``saturate_ports`` (full length at the ports)

Release 1.2
-----------

The first release 1.2 plan gated the top's register enables by synthesis and moved cells with
slack from SLVT to LVT at both levels. The reviewers worked the stall, the resets and scan shift
through the first build and found them sound (flat stall timing +100.8 ps setup at SS and
+12.1 ps hold at FF, no unknown output after reset, all 48 chains shifting). The faults they
found are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - With the top's enables gated, hold repair put 20,120 delay cells in the top, 14.4% of its
       cell area against 7%, and 7.06% of the whole engine's. 5,782 of the padded scan inputs
       join flops behind different clock gates, and most padded data inputs are behind a gate.
     - serious
     - The top is not gated. Narrower gate scopes, scan chains ordered by gate, a tighter skew,
       an evened-out tree and a smaller hold margin all stayed over 7% in routed trials.
     - ``make check-hold``, ``runs/power_recovery.rst``
   * - W2
     - With few ungated leaves left, the SRAM clock taps landed at uneven depths: band 2's SRAMs
       62 ps before the registers' median and accumulator SRAM 0 37 ps after it, and skew across
       the hierarchy rose from 55.7 to 99.3 ps at SS.
     - moderate
     - An SRAM's tap now climbs from its nearest leaf above any clock gate, so it stays about a
       level above its own registers. Release 1.2's top has no gates, so its taps are placed as
       in release 1.1.
     - ``make check-skew-hier``
   * - W3
     - The abstracts stay equal, but the timing views move: the engine's clock insertion at SS,
       ``act_tlast`` hold by up to 33 ps at FF, ``scan_in[47]`` hold, and the tile's ``stall``
       hold (5.3 to 17.7 ps at SS). A chip closed on release 1.1's views could miss hold.
     - moderate
     - The integration notes list the moved arcs of the built release and say that the views
       must be taken again.
     - ``make check-handoff-all``, integration notes
   * - W4
     - "Hold only gains" does not hold for a clock gate moved to LVT, which delays its registers,
       nor quite for an LVT flop, whose hold time is up to 1.4 ps longer than an SLVT one's.
     - minor
     - The recovery leaves clock gates and the clock tree alone, and hold is repaired again after
       routing; the plan says so.
     - Sign-off ``slack``
   * - W5
     - The plan's stall load (about 900 gate enables) came from an earlier trial; the built
       netlist had 274 gates.
     - minor
     - The plan takes the figures of the netlist that was built.
     - Plan only
   * - W6
     - The plan counted the top's recovery apart from the clock gates although one trial held
       both, and the tile's power-priced placement (0.08 mW) lies within the trials' spread.
     - minor
     - The plan quotes the taken measures' trial once, and the sign-off figure of the built tile.
     - ``runs/power_recovery.rst``

Release 1.3
-----------

The first release 1.3 build placed 28 top clusters on a plain 60 um grid, each moved off any macro
by its nearest edge. The review looked for faults across scan shift, reset, equivalence, DRC and
IR, and at the metal-only change that the pool is for. It found scan shift, the four-state reset
check, equivalence of the unconnected flops, the abstracts, tie net lengths and fanouts, and the
static drop sound, and no kind with a floating internal node. X2, X3 and X6 changed the build;
the cluster rule of the plan (*Spare cells*) is the fix of X2 and X3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Nothing shows that release 1.1's change can be made in metal on the pool. Mapped onto it,
       10 of the change's 48 cells connect to a cell beyond the 100 um reach (115.6 um at most),
       because the change itself spans the die, and no mapped change has been routed and timed.
       A probe that wired one small change into every cluster routed with no router violation.
     - serious
     - Open. The mapping trial records the assignment and every connection beyond reach (on
       release 1.3's build, 5 cells, 140.6 um at most). Wiring
       and timing a mapped change is the metal-only change stage of a later release, judged by
       sign-off with ``base_layers`` kept.
     - ``make spare-map``, ``runs/release_1_3.rst``
   * - X2
     - Five clusters stood 49 to 68 um from the nearest register, so a used spare flop needed a
       long stretch of a live clock leaf. Hanging one such flop on a leaf cut the top's hold at
       FF from 6.9 to 5.7 ps in the layout tool, and the pool has no delay cell.
     - moderate
     - Centres are now the median place of their square's registers, and kept only with 16
       registers within 20 um.
     - ``make spare-plan``, ``make check-spares``
   * - X3
     - Clusters lay in the placement blockages that keep the channels between tile rows free for
       routing (the legalizer does not see them), 2.1 um from the feeder SRAMs' pin edges, and in
       the channels at the tiles' activation pins.
     - moderate
     - Centres keep 8 um from an SRAM, 4 um from a tile and 6 um from a blockage. ``make
       check-spares`` fails any spare in a placement blockage.
     - ``make check-spares`` and its self-test
   * - X4
     - The stage's router rerouted pieces of 26 existing top nets and 6 tile nets beside the new
       tie wires, feeder SRAM read nets and tile activation inputs among them, which the plan said
       it kept. Flat timing of the stall and broadcast groups did not move.
     - moderate
     - The plan says so. ``make spare-rerouted`` lists them (on release 1.3's build 36 at the
       top, three clock leaf nets among them, and 3 in the tile); the stage's own figures still
       do not, and sign-off reports them within ``nets_rerouted``.
     - ``make check-flat-timing``, sign-off ``frozen``, ``make spare-rerouted``
   * - X5
     - The reach leaves out the load that the new wire puts on the register that it taps. At the
       full reach, 20 of the tile's 112 and 37 of the top's 1,512 control register outputs lack
       the slack for it. The plan's count of registers with one cluster in reach was wrong.
     - moderate
     - The plan states the tap limit: such a change takes a nearer cluster or a spare buffer at
       the tap. The count is taken again on the built clusters. Not in ``make check-spares``.
     - Plan only
   * - X6
     - Sign-off's ``[frozen]`` exception lets a spare flop's clock pin move onto a live clock leaf
       unseen. ``make check-spares`` catches it, but its self-test did not try it.
     - minor
     - The self-test now puts a spare flop on a clock leaf, and a cluster under a blockage.
     - ``make check-spares-selftest``
   * - X7
     - Sign-off's DRC samples windows, and five clusters of the first build lay in none of them.
       The kit's deck on every cluster's clip found only classes that stock blocks break too.
     - minor
     - Not changed. ``make spare-drc-windows`` says which clusters a sign-off run's windows
       covered: on release 1.3's run 14 of the top's 17 and all four of the tile's
       (``runs/release_1_3.rst``).
     - Sign-off ``drc``, the review's clip run, ``make spare-drc-windows``
   * - X8
     - The pool has no tie-high cell, no AND3 at the top and no XOR in the tile, and every input
       tied low costs a kind up to a quarter more leakage than its best state.
     - minor
     - Not changed: the whole cost is under 0.2 uW at the top, and a constant one comes from a
       spare inverter or NAND2. The plan says so.
     - Plan only
   * - X9
     - Plan text disagreed with the build: wires kept, the hold of a used flop, the views' change,
       and tie routes that climb to M4.
     - minor
     - The plan's text was corrected.
     - Plan only

Release 1.4
-----------

Release 1.4's clears were reviewed by one reviewer who had no part in their plan, given the
requirements and the changed specification and plan, who ran the project's checks and probes of
their own on the first release 1.4 build. In release 1.4's copy the review ran
``check-clear-rtl`` and ``check-clear-netlist`` (all six runs pass on both), ``check-scan-shift``
(4 tile chains and 48 engine chains pass, chain 47 now 96 flops), ``check-xprop-reset`` (no
unknown output on the RTL or the netlist), ``check-spares`` (both levels pass) and
``make check-masks`` (base layers and V0 equal). Its probes ran on copies of the RTL and bench:
48 clear-only words during an N = 32 streamed stream lost no slot, and a clear-and-configure word
against a core reset 13 to 72 core cycles after its update edge, and against both resets together
at -4 to 72 cycles, was lost with every flag clear in every case. The RTL, the patch, the metal
stage's reports and the timing and crossing results of a first sign-off run of that build were
read, not run again. Clear-only decoding, clear and configure, rejected words, the set-wins edge,
the stall, ring resets and the lag were found sound as specified.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case or concern
     - severity
     - fix or answer
     - covered by
   * - Y1
     - The change taps ``rst_q`` (the core's registered reset, an SDFHx4 whose only load was a
       BUFx12f 0.8 um away) with unbuffered wires to ``spare_c10_21`` (143 um) and ``spare_c12_22``
       (69 um). The stage found no free spare buffer within 30 um and went on. In sign-off's SS
       timing every path from ``rst_q`` lost setup slack compared with release 1.3. Over 555 shared
       endpoints the median loss is 31.8 ps and the largest is 94.1 ps (``cfg_word[3]``, from 189.5
       to 95.3 ps). The smallest ``rst_q`` slack fell from 90.6 to 61.1 ps. That is positive, but the
       tap limit of design review X5 was not kept at the engine's most widely loaded register.
     - moderate
     - The stage must fail when a tap below the margin cannot be buffered, or it must search a wider
       radius for the nearest BUFx4 and accept the longer stub. The run record should give the
       ``rst_q`` slack before and after.
     - Open on the stage's rule. ``make tap-paths`` gives the start's slack through each tapped
       net against release 1.3's: ``rst_q`` 85.7 to 55.3 ps at SS, and every start path through a
       tapped net keeps at least 46.5 ps (``runs/release_1_4.rst``).
   * - Y2
     - The tap rule reads ``slack_max`` at the driver pin. That figure includes the change's own new
       paths. ``_013863_``, ``_024263_`` and ``_050856_`` all report exactly -24.7 ps, which is one
       unbuffered new path into the ``cfg_word`` enables and not a loss on the start's paths. Two
       taps below the margin are left with only a log line.
     - minor
     - Judge the start's paths alone, by endpoints that the change does not reach, against release
       1.3's slack. Make an unbuffered tap below the margin an error.
     - Open on the stage's rule. Reading the slack at the start's loads in the stage was tried:
       ``rst_q``'s load leads to changed registers too and read -28.4 ps, so it does not separate
       the change's paths either. ``make tap-paths`` compares the finished engines: ``_013863_``
       (``rst_q``) and ``_024263_`` keep 55.3 ps at SS, so neither unbuffered tap is below the
       margin on the start's paths.
   * - Y3
     - 14 start cells are left as dead cones with unloaded outputs and connected inputs
       (``_084406_``, ``_084407_``, ``_084409_``, ``_084410_``, ``_084414_``, ``hold24916``,
       ``hold26071``, ``load_slew18529``, ``rebuffer5816``/``5817``/``11889``, ``remap12124``/
       ``12413``/``12414``). They still load start nets and switch with them. The stage's
       ``unloaded`` list also names ``_084408_`` and ``_084411_``, but the change reuses both
       (``_084408_`` drives four spare inputs). ``change_patch.json`` calls all 16 ``cells_removed``,
       while ``metal.figures`` gives 0. The plan does not mention them.
     - minor
     - List only outputs that have no load. Tie off the dead cones' inputs where that frees a start
       net, or state in the plan that they stay and what they load.
     - The plan now says that they stay and why (*Release 1.4 change*, Spares). The stage's
       ``unloaded`` list and ``change_patch.json``'s ``cells_removed`` are unchanged, so open.
   * - Y4
     - ``flow/lib/metal.tcl`` was changed at 00:07, after the stage ran (23:46). The build's
       ``metal.figures`` therefore has no ``nets_moved_by_router`` line. ``metal_rerouted.txt``
       shows 110 rerouted start nets against 106 rewired, so four start nets were moved by the
       router alone (``_050862_``, ``_051678_``, ``net17782``, ``net20237``). Five clock leaf nets
       are rewired for the stitched flops.
     - minor
     - Rebuild the stage with the current script before the run record is written, and quote the
       router's moves as release 1.3 did (X4).
     - Sign-off ``frozen`` (``nets_rerouted``), ``make spare-rerouted``
   * - Y5
     - A "metal-only" change rewrites 13 masks (M1 to M7 and V1 to V6, with 223 M1 shapes changed),
       which is nearly the whole back end. Only one trial limited the layers (M2 to M5), and it
       failed on the rerouted wires of existing nets.
     - minor
     - We accept it for release 1.4. A later change should try a bound of M2 to M6 with the
       existing wires held, and the plan should state the mask count.
     - ``make check-masks`` (base layers and V0 equal). Otherwise open.
   * - Y6
     - Release 1.3's specification gave bits 31:28 as range 0 and "reserved, ignored". A host that
       took "ignored" literally and wrote ones there now clears flags without notice. Such a host's
       word with ``N`` zero, which release 1.3 rejected with ``CFG_ERR``, is now a silent clear-only
       word. *Earlier hosts* only covers hosts that wrote zeros.
     - minor
     - The specification now says that the outcome is unchanged only for hosts that kept the old
       range of 0, and what a one in those bits now does.
     - Specification only (*Clearing the sticky flags*, earlier hosts)
   * - Y7
     - ``clear_resets`` puts a core reset at only -4 to 12 core cycles from the update edge, although
       a transfer lasts up to 8 ``ring_clk`` cycles (about 56 core cycles). It has no case with both
       resets together. The requirements ask for each cycle of a transfer, and for the resets both
       alone and together.
     - minor
     - The design is sound. The review's probe on the RTL swept the core reset alone from 13 to 72 cycles
       (60 points, word lost, flags clear) and both resets from -4 to 72 (39 points, word lost,
       flags clear). Add that sweep to ``clear_resets``.
     - Bench run ``clear_reset_sweep`` (in ``make check-clear-rtl`` and ``check-clear-netlist``):
       the core reset alone at 13 to 72 core edges after the update edge and both resets at -4 to
       72, 137 points. Every word was lost and every flag cleared, on the RTL and the final
       netlists.
   * - Y8
     - ``clear_ring`` issues the second update only 2 ``ring_clk`` cycles after the first, but
       ``RING_BUSY`` stays high for up to 8. A second update near the end of the handshake is never
       tried with clear bits. In that window ``update_ack_sync`` alone holds ``RING_BUSY`` high.
     - minor
     - Sweep the second update over ring cycles 1 to 9 after the first.
     - Bench run ``clear_busy_sweep``: the second update was ignored at 1 to 5 ring cycles and
       taken at 6 to 9, each time as the ``RING_BUSY`` capture on the same edge said.
   * - Y9
     - Every ``cfg_load`` voids the schedule's decision for one cycle (``decision_void``), and a
       clear-only word does so too. The specification says that such a word changes nothing else,
       and no bench run measures the rate with clears sent during a stream.
     - minor
     - No fault was found. The review's probe sent 48 clear-only words during 420 groups at N = 32 with
       streamed sets, and every one of 13,408 result beats came one per cycle. Add this as a bench
       run next to ``throughput``.
     - Bench run ``clear_throughput`` (``make check-clear-throughput``) failed on the first
       release 1.4 build: word 44 of 48 was loaded in the cycle in which group 337's first pass
       was decided, which delayed that pass by a cycle and cost 2 empty slots, so the probe's
       phases had missed it. Fixed: the sequencer voids its pass decision only for a good
       configuration word, and the run passes on the RTL and the final netlists.
   * - Y10
     - The cell models carry a timescale of 1 ns / 10 ps, so on the final netlists the bench's
       clock halves of 0.3545 ns round to 0.35 and 0.36 ns, a period of 0.71 ns. The ring and
       core edges then meet in a pattern that repeats every 71 ring cycles, against 709 on the
       RTL, and a step of 1 ps rounds to zero.
     - minor
     - The new sweeps measure the period and place their reset edges 50 ps after a falling core
       edge. Every other netlist run keeps the 0.71 ns period.
     - Open for the netlist runs. ``clear_reset_sweep`` and ``clear_busy_sweep`` check the
       offset that they reached.
   * - Y11
     - After a reset in an update, ``clear_reset_sweep`` saw the word lost at every point, so the
       path in which the word is applied before the reset ends (pending or ``CFG_ERR`` after it)
       is not in the committed run. A clear-only word's outcome cannot be seen after a reset, and
       a rejected word sent again reads the same on release 1.3 and 1.4.
     - minor
     - A scratch run at offsets -4 to 12 applied the word (3 pending, 4 ``CFG_ERR``) and passed;
       ``clear_resets`` covers those offsets.
     - ``clear_resets``, ``clear_reset_sweep``

Release 1.5
-----------

Release 1.5 was reviewed by one reviewer who had no part in its plan, given the requirements, the
changed plan and interface specification, the record of release 1.4's layouts timed at 667 ps
(``runs/release_1_5_start.rst``) and the first release 1.5 build. The review read the partial
sign-off runs of that build (``r15b_tile``, ``r15b_engine``, ``r15c_engine``) and the whole tile run
that followed it (SIGNOFF PASS, 16.72 mW, setup +22.7 ps, hold +7.5 ps). It ran
``checks/slvt_share.py`` and ``checks/hold_buffers.py`` on both levels' final netlists of release
1.4 and 1.5, and ``check-flat-timing`` on release 1.5's final netlists and SS parasitics at 667 ps
(PASS: setup +20.8 ps at SS, hold +6.3 ps at FF, stall group +78.9 ps, broadcast group +146.8 ps).
Its own probes were a timing session of the engine's sign-off database with the FF and SS parasitics
and sign-off's effective SDC, a sum of the engine's workload power by instance, and a comparison of
the tile's final DEF with the one that ``r15b_tile`` read. The tile's 30/70 and stall 25/75 shares,
the port delays kept in picoseconds, the ring crossing bound and the multiplier and adder fixes were
found sound: the tile's multiplier closes at +24.8 ps and the first-row adder at +22.5 ps, and the
stall pin has +101.9 ps inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The power goal of 397.4 mW scales release 1.4's measured 366.49 mW, which missed release
       1.4's own goal of 350.2 mW, so the grade inherits that miss as headroom. Scaled the same way
       from 350.2 mW the goal would be 379.7 mW. The scaling also stretches the specification's 94
       mW of fixed SRAM estimates by 709/667, about 6 mW that sign-off never adds. The tile's 16.97
       mW comes from release 1.2's goal share (15.65 mW), not from a measured figure, so the two
       levels use different bases. The build's estimate (Z2) of 385.3 mW passes 397.4 mW but would
       miss 379.7 mW.
     - serious
     - Derive the 1.50 GHz limit from the specification's 350.2 mW with the SRAM estimates held
       fixed, (350.2 - 94) x 709/667 x 1.02 + 94 = 371.8 mW, or give the written reason for relaxing
       it in the interface specification and keep release 1.4's miss in ``signoff/pending``.
     - Kept: the limit is the specification's for this grade (interface specification, *Speed
       grades*, which gives its derivation). Release 1.5's whole engine run gives 385.33 mW, under
       397.4 mW and over both derivations here, as the README lists. Release 1.4's miss stays in
       its record; its pending row went, since ``make signoff`` now judges release 1.5
   * - Z2
     - The partial engine runs count no tile power. ``r15b_engine`` reports 251.42 mW and passes its
       power goal, and the instance table of ``r15c_engine`` gives 0.0 mW for all eight ``ssa_tile``
       instances (157.6 mW of top cells and SRAM Liberty, plus 94 mW of estimates). The whole
       release 1.4 run counted each tile with the power of its own run (15.5 mW). With the tile's
       run (16.72 mW) the engine draws about 385.3 mW, 12.1 mW (3%) under 397.4 mW.
     - moderate
     - Quote no engine power from a run that does not link the tile's run. Judge the goal only in
       the whole engine run, and until then carry 385.3 mW as an estimate.
     - Whole engine sign-off of release 1.5 with the tile's run beside it: 385.33 mW, 16.72 mW a
       tile (``make signoff`` of 6003a14). The plan quotes no partial run's power
   * - Z3
     - The port hold allowance of 6 ps is a margin, not a fix at the cause. Sign-off read -0.4 ps on
       ``act_tdata[549]`` into ``head_q[549]`` where the routed ECO had +2 ps against a reference 3
       ps early, so the two timers differ by at least 5.4 ps on these paths, against the 2.4 ps
       measured when the allowance was set. The probe shows the skid's registers capturing 27 ps
       (``head_q[549]``) to 34 ps (``spare_q[485]``) after the budget's reference register launches
       at FF, with OCV. The padding costs setup and area. The worst stream input at SS is
       ``act_tdata[783]`` into ``head_q[783]`` at +26.9 ps, with three hold cells (HB1, HB3, HB2)
       adding 131.3 ps. Hold cells at the top grew from 333.1 to 448.8 um2 (5.36% to 6.54% of cell
       area, limit 7%), where the plan expected about 5.4%.
     - moderate
     - Repair the stream inputs' hold in a FF-only session with the SDC as written, so that the flow
       and sign-off pick the same reference register and delays. Failing that, bring the skid's
       clock leaves to the FF mean. Measure the difference between the two timers on every ``clk``
       input, and set the allowance from that measurement with a written reason.
     - Open. The whole engine run reads +6.26 ps at FF on release 1.5, and the top's hold cells are
       6.54% of its cell area (``make check-hold``). The FF-only repair was not built
   * - Z4
     - The tile is above its utilization target in the fixed outline. The core of 1,274 sites by 256
       rows (4,755 um2) holds 3,469 um2 of synthesized cells, so the tile starts at 73.0%
       (``floorplan.stats``; release 1.2 started at 71.7%) and finishes at 79.7%. The layout check's
       band is 70 to 80%, and release 1.4 finished at 78.4%. The targets check's ``start`` verdict
       reads the flow's ``utilization`` setting (0.72), which ``core_size`` overrides, so it passes
       on a core that was not sized for 72%.
     - moderate
     - State the deviation from the requirement and its reason in the plan, or bring the synthesized
       tile back to 3,424 um2 (72%). Make the ``start`` verdict measure cell area over core area at
       the floorplan.
     - ``check-start`` measures the start of a kept outline (73.0%, FAIL), listed in
       ``signoff/pending`` for that check alone. The plan states the deviation and its cause
       (*Speed grade*). The tile was not made smaller
   * - Z5
     - Not every partial report is of the final databases. ``r15b_tile`` read a tile with 40,202
       components, and the final tile has 40,191, with 56 of its 68 spare cells moved in all four
       clusters and the fill changed. The spare reach (``build/spare_reach``, written before the
       final tile and engine) was derived on the earlier layouts, and the splice figures under
       *Reach* (27 um and 64 um, 37 of 1,512 and 20 of 112 registers) are still those of release 1.2
       at 709 ps. The top reach of 85 um leaves 3 um over the farthest register (82.0 um).
     - minor
     - Derive the reach, the splice figures and the plan's cluster distances again on the final
       layouts, and take the tile's figures from its whole run.
     - Tile: whole sign-off run of release 1.5's tile. Reach and clusters: derived again on the
       final layouts (plan, *Reach*); ``make spare-plan`` on the final routed databases gives the
       committed cluster files exactly. The splice figures were not measured again, as the plan
       says
   * - Z6
     - ``res_tready`` is missing from *Fixes by class*. It is now the engine's worst setup path at
       SS, +21.9 ps from ``res_tready`` to ``u_accum.u_fifo.out_q[363]``, all SLVT on the path, with
       the FIFO capturing at 300.0 ps against a reference launch at 353.5 ps (OCV included), so 53.5
       ps go to the tree. That is the cause given in the start record, and nothing changed it.
     - minor
     - Record the class, its cause and its figure in the plan, and bound the result FIFO's output
       registers nearer the mean arrival, from which the budget counts.
     - The plan lists the class and its cause (*Fixes by class*). The whole engine run's worst
       setup path is the same, +21.9 ps. The FIFO's clock was not moved
   * - Z7
     - The timers' difference on output budgets (17.9 ps on ``act_out[88]``, 35.2 ps on
       ``wgt_tready``) has no fix in the plan. The flow still repairs outputs against its own view,
       which captures at the reference's early arrival with CRPR. The build has room (``act_out``
       +41.1 ps in the whole tile run, ``act_tready`` +113.9 ps and ``res_tdata[31]`` +96.5 ps at
       the top), but a later ECO can close in the flow and miss in sign-off by up to 35 ps.
     - minor
     - Make the flow count output budgets as sign-off does, or repair outputs with a margin of 36
       ps, and say which in the plan.
     - Open
   * - Z8
     - ``r15b_engine`` failed the electrical check on ``act_tvalid``, which fed ``remap13254``
       (AO22x1) with no buffer. In the rebuilt engine the port drives ``rebuffer9222`` only, so the
       check passes by the choice of the repair, not by a rule of the flow.
     - minor
     - Keep the input buffers fixed through remapping and repair, or hold every input port to one
       buffer in the CI layout check.
     - Open. The whole engine run's ``electrical`` check passed (13 of 13); no rule of the flow
       holds the buffers
   * - Z9
     - The flat check reads one pair of SPEF files for both corners, so its FF run times FF cells on
       SS parasitics. The review's run passed (FF hold +6.3 ps), but that figure is not the FF
       corner's own.
     - minor
     - Pass each corner's SPEF to the flat check, as ``grade-flat`` does.
     - Open. ``check-flat-timing`` still reads one pair of files; on ASAP7 both corners share one
       set of RC rules, and the two SPEF files differ in rounding only
