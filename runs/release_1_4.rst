Release 1.4 sign-off from a clean checkout
==========================================

``make signoff`` ran on a clean checkout of commit 2099c8e, with an empty build folder, at 8
threads. It built the tile, release 1.0.2's engine to its finished layout, release 1.1's engine
by the change stage, release 1.2's tile and engine, release 1.3's tile and engine by the spare
stage, and release 1.4's engine by the metal stage on release 1.3's finished engine, each in its
copy. It ran the sign-off command once on release 1.4's tile and once on its engine, and then
the project's 27 checks in release 1.4's copy. The tile gave ``SIGNOFF PASS`` and the engine
``SIGNOFF OPEN``, with every check passed but its power goal, which ``signoff/pending`` lists:
366.49 mW on the workload against the specification's 350.2 mW. All 27 project checks passed
(``signoff: 35 passed, 0 failed`` with the builds and sign-off runs, in 117 minutes).
``signoff run --release`` then ran at both levels on the same build: ``SIGNOFF PASS`` at the tile,
and ``SIGNOFF FAIL`` at the engine on the same goal (31 passed, failed: goals), since a release
run allows nothing open.

This is release 1.4's second build. The first (``make signoff`` of 81b233e) voided the
sequencer's registered pass decision on every word that the core applied, so a clear-only word
that arrived in the cycle of a group boundary's decision cost 2 result slots. The bench run
``clear_throughput``, written afterwards for design review Y9, found it. The fix voids the
decision only for a good configuration word (below, *The pass decision*), and the metal stage
was run again from release 1.3's finished engine. The figures of the first build stand in the
commits up to 09d580a.

.. image:: ssa_engine_release_1_4.png
   :width: 320

The picture is release 1.4's finished engine (``make -C build/release_1_4 RELEASE=1.4
LEVEL=ssa_engine picture STAGE=final PICTURE_WIDTH=600``). The second shows only the macros and
the 61 spares that the change used, highlighted (``PICTURE_HIGHLIGHT`` set to their names from
``reports/metal_spares.tsv``): most lie in the four clusters around the ring and the sequencer
at the top edge, and a few along the path down to the accumulator's overflow registers. Both
were drawn from the working checkout's build of the same commit, whose final DEF has the same
MD5 hash as this build's (``7b6435b3...``; sha256 ``849e3554...``).

.. image:: ssa_engine_release_1_4_used_spares.png
   :width: 320

Sign-off
--------

::

    signoff: pass build-ssa_tile                119 s
    signoff: pass build-ssa_engine              159 s
    signoff: pass build-ssa_engine_1_1          149 s
    signoff: pass build-release_1_2             411 s
    signoff: pass build-release_1_3             195 s
    signoff: pass build-release_1_4             212 s
    signoff: pass ssa_tile_1_4                  496 s
    signoff: pass ssa_engine_1_4               1764 s

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN ssa_engine (not signed off): 31 passed; open: goals; not applicable: antenna, rebuilt

    OPEN  goals        2 of 3 items passed
            fail power_mw: 366.49 (at most 350.2) [open: release 1.4's workload power, ...]
    PASS  frozen       8 of 8 items passed        (ports, base_layers, placement, clock_tree,
                                                   pins, pin_order, outline: 0 changes each)
            note: clock_tree: frozen.except allows 8 changes
    PASS  crossings    7 of 7 items passed
            pass qualified/spare_c16_25: 4 crossings
    PASS  faults       4 of 4 items passed
            pass clear_beats_set: caught by bench:run/test=clear: BENCH FAIL (4 errors)
            pass clears_unnamed_flag: caught by bench:run/test=clear: BENCH FAIL (7 errors)
            pass clear_only_configures: caught by bench:run/test=clear: BENCH FAIL (2 errors)
            pass not_sticky_1_4: caught by bench:run/test=saturate: BENCH FAIL (4 errors)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others
    PASS  record       18 of 18 items passed

    signoff run --release:
    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ssa_engine (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

Project checks
--------------

::

    signoff: pass check-targets                   1 s
    signoff: pass check-utilization               1 s
    signoff: pass check-channels                  0 s
    signoff: pass check-slvt                      1 s
    signoff: pass check-hold                      1 s
    signoff: pass check-ir                        1 s
    signoff: pass check-flat-timing             207 s
    signoff: pass check-skew-hier               179 s
    signoff: pass check-scan-shift               46 s
    signoff: pass check-xprop-reset               2 s
    signoff: pass check-saturate-ports            3 s
    signoff: pass check-stored-sets               2 s
    signoff: pass check-pe-operands               1 s
    signoff: pass check-mutant-proofs             9 s
    signoff: pass check-reset-proof-18          475 s
    signoff: pass check-reset-proof-109         108 s
    signoff: pass check-equiv                   223 s
    signoff: pass check-handoff-all            1095 s
    signoff: pass check-handoff-off-grid        997 s
    signoff: pass check-lef-unchanged             1 s
    signoff: pass check-acc-sat-faults            6 s
    signoff: pass check-spares                    0 s
    signoff: pass check-clear-rtl                15 s
    signoff: pass check-clear-netlist            73 s
    signoff: pass check-clear-throughput          6 s
    signoff: pass check-masks                    48 s
    signoff: pass check-release-builds            0 s
    signoff: 35 passed, 0 failed

    PASS VDD    tile 0.421% + top 1.170% = 1.591% (11.14 mV of 0.70 V), at most 3%
    PASS VSS    tile 0.392% + top 1.008% = 1.401% (9.80 mV of 0.70 V), at most 3%
    flat_timing SS: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 10.1 ps
    flat_timing FF: setup WNS 169.7 ps, TNS 0.0 ps, hold WNS 1.8 ps
    flat_timing SS: group stall setup slack 63.8 ps over 11838 endpoints
    flat_timing FF: group broadcast hold slack 13.2 ps over 4480 endpoints
    skew_hier SS clk: 51885 clock pins (22 SRAM), arrival 277.1 to 320.8 ps, skew 43.7 ps (limit 120)
    skew_hier FF clk: 51885 clock pins (22 SRAM), arrival 162.1 to 189.2 ps, skew 27.1 ps (limit 120)
    skew_hier FF ring_clk: 96 clock pins (0 SRAM), arrival 57.0 to 67.7 ps, skew 10.7 ps (limit 120)
    ssa_engine scan_shift: PASS, 48 chains over 1236 cycles
    handoff ssa_engine liberty FF: PASS, 6558 arcs of 1639 ports within -4 to +4 ps (...); worst act_tdata[356] setup rise: Liberty -87.5 ps, flat -89.3 ps, difference +1.8 ps
    lef_same: PASS, 1652 pins, outline and blockages equal (13319 lines)
    ---- summary     ssa_engine: 17 clusters, 442 spares (61 used), 136 tie cells, 14447 registers
    clear netlist clear_reset_sweep: PASS
    clear netlist clear_busy_sweep: PASS
    clear rtl clear_throughput: PASS
    clear netlist clear_throughput: PASS
    differing layers: 19/0 M1 drawing, 21/0 V1 drawing, 20/0 M2 drawing, 25/0 V2 drawing, 30/0 M3 drawing, (...) 70/0 M7 drawing
    highest differing metal: M7 (70/0)
    mask_diff: PASS
    release_defs: PASS, 8 of 8 DEFs equal their release runs

The pass decision
-----------------

``clear_throughput`` streams 420 groups at N = 32 with a streamed set for every pass, while 48
clear-only words and 3 rejected words arrive on the ring, and counts the empty result slots at
every group boundary. On the first build it failed on the RTL and on the final netlists:

.. code-block:: text

   rtl clear_throughput ERROR cycle 15256 (10817000 ps): clears during a stream: 2 empty slots before group 337
   netlist clear_throughput ERROR cycle 15254 (1083000 ps): clears during a stream: 2 empty slots before group 344

Stream word 44 (``c3694b00``, which clears ``CFG_ERR`` and ``ACC_SAT``) has its update edge in
cycle 12519, and its ``cfg_load`` comes in cycle 12523, while the decision for group 337's first
pass is valid and the loader is idle. ``decision_void`` in the sequencer took every
``cfg_load``, so the pass's load started in cycle 12525 instead of 12524, and the buffer's bank
parity turned that cycle into two empty slots. A rejected word did the same, in release 1.3
too. Neither kind changes the pending configuration, which is all that the decision reads from
the ring, so ``decision_void = (cfg_load & word_good) | free_now | load_start`` now. On this
build ``clear_throughput`` passes on the RTL and the final netlists (``make
check-clear-throughput``), with every other clear run and ``throughput``.

The change
----------

The metal stage took the difference between release 1.2's synthesized top and release 1.4's top
mapped onto the pool's kinds (``flow/ssa_engine/metal_cells.txt``, late derate 1.5). Five
registers changed their next state (``act_error_q``, ``wgt_error_q``, ``config_error_q``,
``acc_sat_q``, ``decision_valid_q``) and eight were new (``cfg_word[31:28]`` on ``clk``,
``update_word[31:28]`` on ``ring_clk``). The change is 45 gates and 8 flops, whose inputs read 51
nets of the start that give the function it needs, found by simulation and judged by the
equivalence checks.

.. list-table:: Spares taken (``reports/metal_assign.txt``, ``reports/metal.figures``)
   :header-rows: 1

   * - kind
     - cells
     - serving
   * - INVx2
     - 9
     - INV
   * - AO32x1
     - 8
     - 6 AO32, 2 AO21 with two inputs joined
   * - SDFHx1
     - 8
     - the new flops
   * - AND2x2, AND4x1, AND5x1
     - 5, 5, 2
     - same kinds, and one AND4 on an AND5 with two inputs joined
   * - AO21x1, AOI21x1
     - 5, 4
     - same kinds
   * - OR2x2, OR3x1, NOR2x1, NAND2x1
     - 3, 1, 1, 2
     - same kinds
   * - BUFx4
     - 8
     - six new nets beyond 100 um, two taps of start nets whose driver lost its margin
   * - all
     - 61 of 442
     - clusters c12 9, c13 19 (both tap buffers among them), c15 14, c16 10, c10 3, c02 2, c03 2,
       c06 2

- Nets: 61 new nets, 112 nets of the start rewired (tapped nets, the tie nets that lost loads,
  five clock leaves, scan and scan-enable nets, the five rewired register inputs), and four more
  whose wires the router moved although the change did not touch their pins (``_013641_``,
  ``_018250_``, ``_018251_``, ``_051264_``). ``rerouted_nets.py`` finds 116 rerouted nets by
  comparing release 1.3's and 1.4's final DEFs; sign-off's ``frozen`` gives ``nets_rerouted``
  177 (167 on the first build), a count that this record does not break down.
- Longest connection of a gate: 194.4 um (``change_26``, the reduction of the accumulator's
  overflow flags towards ``acc_sat_q``), carried by ``spare_c03_6``. 14 gates have a connection
  longer than the 100 um reach; six of those nets took a spare buffer.
- Flops: the four ``clk`` flops stand 0.4 to 3.0 um from the flop whose leaf they share; the four
  ``ring_clk`` flops 0.3, 58.9, 70.8 and 71.7 um, since the clusters beside the ring hold only
  eight flops and the change took them all.
- Cells: 0 added, removed, resized or moved, and no fill changed (the stage's own count, and
  sign-off's ``frozen``). 14 cells of the start's old cones are left with no live load.
- Layers: M1 to M7 and V1 to V6 differ from release 1.3's GDS, every base layer, placement and
  M8, M9 are equal (``make check-masks``). M7 is the top's highest signal layer.

Changed paths against the reach
-------------------------------

The plan took a reach of 100 um at the top, where a changed path closes at SS with about 30 ps
kept back. ``make metal-paths`` reads, at each used spare's output and at each rewired register
input, the worst slack on the finished engine with its views' SPEF:

.. list-table::
   :header-rows: 1

   * - pins
     - setup at SS, worst / median
     - hold at FF, worst / median
   * - 66 (61 spare outputs and 5 rewired register inputs)
     - +41.4 / +203.8 ps
     - +18.9 / +65.1 ps
   * - ``config_error_q/D``
     - +41.4 ps
     - +63.6 ps
   * - ``acc_sat_q/D`` (194 um from the overflow flags, one buffer)
     - +135.5 ps
     - +53.4 ps
   * - ``decision_valid_q/D``, ``wgt_error_q/D``, ``act_error_q/D``
     - +179.0, +203.8, +335.1 ps
     - +65.1, +76.0, +27.4 ps

The worst setup path runs from ``cfg_word[5]`` through the chain that finds ``N`` zero (the
AND5 that serves as an AND4 in c15, an AND4 in c16 and its buffer, an OR2 and an AND4 in c13) and
the AOI21 and AO32 at ``config_error_q``, in clusters c12, c13, c15 and c16. The worst hold is at the ring's new flops
(``update_word[31]`` +18.9 ps, ``update_word[30]`` +20.1 ps), whose leaves were stretched.

The change's paths keep more than the 30 ps that the plan kept back, the longest connections
through their buffers included. Two taps had no free buffer within 30 um, ``rst_q`` among them
(design review Y1).

Start paths through the tapped nets
-----------------------------------

``make -C build/release_1_4 RELEASE=1.4 LEVEL=ssa_engine tap-paths`` ran on the working
checkout's build of the same commit (same final DEF). For each of the 51 nets of the start that
the change reads, it takes the worst slack over the start's own loads of that net on release
1.3's and 1.4's finished engines, with their views' extraction, in the layout tool's timer. The
change's new paths end at spare pins and are left out, but a start load can lead on to a changed
register (design review Y2). The three weakest at SS, and the summaries:

.. code-block:: text

   net              driver                                           loads   1.3 ps   1.4 ps  lost ps
   _035885_         _068453_/Y                                           2     65.4     46.5     18.9
   _013863_         rst_q$_DFF_P_/QN                                     1     85.7     55.3     30.4
   _024263_         _057189_/Y                                           2     96.1     55.3     40.8
   tap_paths SS: 51 tapped nets, start loads' worst slack 46.5 ps (_035885_), largest loss 258.4 ps (_051002_), 3 with no constrained path left in release 1.4 (_051829_ _051847_ _051850_)
   tap_paths FF: 51 tapped nets, start loads' worst slack 21.7 ps (_013903_), largest loss -2.6 ps (_013929_), 3 with no constrained path left in release 1.4 (_051829_ _051847_ _051850_)

The core reset register ``rst_q`` (net ``_013863_``) went from 85.7 to 55.3 ps at SS through its
own load. The two largest losses (258.4 and 256.6 ps) are on nets whose start paths keep more
than 2 ns, and the next (151.3 ps) on the ring's ``cfg_load``, which keeps 203.8 ps. Hold at FF
gained on every tapped net that keeps a constrained path. The three nets with none left each
have one start load (``_084391_``, ``_084409_``, ``remap12414``), dead cells of design review
Y3. Each start path through a tapped net keeps at least 46.5 ps at SS.

Against release 1.3
-------------------

Release 1.3's figures are from ``make signoff`` of ef68717 (``runs/release_1_3.rst``), and the
first release 1.4 build's from ``make signoff`` of 81b233e (this record at 09d580a).

.. list-table::
   :header-rows: 1

   * - figure (engine unless named)
     - release 1.3
     - first 1.4 build
     - release 1.4
   * - workload power, TT
     - 366.47 mW
     - 366.49 mW
     - 366.49 mW
   * - leakage, TT
     - 2.18 mW
     - 2.18 mW
     - 2.18 mW
   * - setup slack, SS
     - +41.9 ps
     - +41.8 ps
     - +41.8 ps
   * - hold slack, FF
     - +1.47 ps
     - +1.50 ps
     - +1.83 ps
   * - flat timing, whole engine, setup SS / hold FF
     - +22.2 / +3.3 ps
     - +22.2 / +1.9 ps
     - +22.2 / +1.8 ps
   * - flat timing, ``stall`` group, setup SS / hold FF
     - +63.7 / +15.3 ps
     - +54.1 / +15.3 ps
     - +63.8 / +15.3 ps
   * - flat timing, ``broadcast`` group, setup SS / hold FF
     - +183.4 / +13.2 ps
     - +183.4 / +13.2 ps
     - +183.4 / +13.2 ps
   * - clock skew across the hierarchy, SS / FF
     - 43.6 / 27.0 ps
     - 43.5 / 27.0 ps
     - 43.7 / 27.1 ps
   * - static IR drop, VDD / VSS, top; both levels
     - 1.17 / 1.01%; 1.591 / 1.401%
     - the same
     - the same
   * - cell area; wire length
     - 10,097 um2; 601,482 um
     - 10,097 um2; 606,502 um
     - 10,097 um2; 606,791 um
   * - timed endpoints; under an exception
     - 71,374; 232
     - 71,406; 248
     - 71,406; 248
   * - bench CPU time, all runs (tile)
     - 20.4 s (18.6 s)
     - 26.5 s (15.7 s)
     - 28.1 s (18.0 s)
   * - tile: setup, hold, power, IR
     - +21.4 ps, +7.76 ps, 15.50 mW, 0.42 / 0.39%
     - the same (release 1.3's layout)
     - the same (release 1.3's layout)

The first build's ``stall`` group lost 9.6 ps because its change tapped ``stall_q_accum`` for
``acc_sat_q``'s set term; this build's change reads it through other spares and the group is
back at release 1.3's figure. The 32 more timed endpoints and 16 more under an exception are the
eight new flops and their ring-to-core paths. The engine's least hold margin at FF is the same
path in all three builds, ``act_tdata[630]`` into ``u_feeder.u_skid.spare_q[630]``, away from the
change. Leakage stayed at 2.1818 mW: the used spares were already in the layout and leaked as
they do now.

Views
-----

``flow/lib/view_changes.py`` compared release 1.4's engine views with release 1.3's, of the
working checkout's build of the same commit:

.. list-table:: Largest move of each kind of arc, release 1.3 to release 1.4
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, ``ring_shift`` and ``ring_update``
     - +254.3 ps
     - +171.7 ps
     - +116.5 ps
   * - hold, ``ring_rst_n``
     - +13.4 ps
     - +8.4 ps
     - +5.8 ps
   * - ``ring_clk`` insertion, latest
     - +13.8 ps
     - +10.7 ps
     - +9.1 ps
   * - hold, ``scan_in[47]`` (the ring chain)
     - +11.6 ps
     - +7.4 ps
     - +5.9 ps
   * - clock to output, scan outputs
     - +1.3 ps (``scan_out[7]``)
     - +0.9 ps
     - +0.7 ps
   * - every other functional port, setup and hold
     - 1.3 ps at most
     -
     - 0.8 ps at most
   * - ``clk`` insertion
     - +0.1 ps
     -
     -

The ring's control inputs now also reach the new ``update_word`` flops, through the change's
gates and across the 59 to 72 um that three of them stand from the ring; ``ring_clk`` runs at
5 ns, and sign-off's ``slack`` passes. Against the first release 1.4 build, the ring inputs' setup
rose by up to 52.9 ps more at SS, and the scan outputs' clock-to-output fell by up to 4.2 ps.
Each view still agrees with flat timing within the hand-off check's bounds.

The tile's views are release 1.3's files.

DRC windows
-----------

Sign-off's DRC checks a sample of the die's 10 um windows. The windows of seed 0 (the engine's
run of ``make signoff``, and the recording run below, whose windows are the same) held 47 of the
61 used spares and 145 of the 163 changed nets that have a wire. One more run, ``signoff run
signoff/ssa_engine_1_4.toml --only drc --seed 1 --out build/signoff/r15_drc_s1``, on the working
checkout's build of the same commit (final DEF MD5 ``7b6435b3...``, as this build's), passed with
0 markers outside the stock rules, and with it every used spare and every changed net with a wire
lay in a window (``make spare-drc-windows METAL_DRC_RUNS='build/signoff/release_1_4/ssa_engine
.../r15_drc_s1'``). The 14 changed nets without a wire are tie nets that lost all their loads.

::

    cell spare_c02_6      ssa_engine/window28 ssa_engine/window41 r15_drc_s1/window26 r15_drc_s1/window40
    cell spare_c02_8      ssa_engine/window41 r15_drc_s1/window40
    cell spare_c03_16     r15_drc_s1/window185
    cell spare_c03_6      r15_drc_s1/window185
    ...
    net  _001163_                                 r15_drc_s1/window176 r15_drc_s1/window185 r15_drc_s1/window34 r15_drc_s1/window48 r15_drc_s1/window53 r15_drc_s1/window64 ssa_engine/window49 ssa_engine/window54 ssa_engine/window67
    net  _001164_                                 r15_drc_s1/window185 r15_drc_s1/window48 r15_drc_s1/window53 r15_drc_s1/window64 ssa_engine/window49 ssa_engine/window54 ssa_engine/window67
    net  _001165_                                 r15_drc_s1/window185 r15_drc_s1/window19 r15_drc_s1/window190 r15_drc_s1/window4 ssa_engine/window19
    ...
    result: 438 windows from 2 runs; 61 of 61 used spares and 163 of 163 changed nets with wires lie in one (14 changed nets have no wire)

Bench runs for the review's gaps
--------------------------------

Three runs were added to the bench for design review Y7 to Y9, by an engineer who had no part in
the RTL. They change no earlier run. ``clear_reset_sweep`` and ``clear_busy_sweep`` are in
``make check-clear-rtl`` and ``check-clear-netlist``, ``clear_throughput`` in ``make
check-clear-throughput``, and all three in the netlist self-test, which fails each on release
1.3's netlists. The times are wall times of one run each through make on the working checkout's
build of the same commit, compilation included, while ``make signoff`` and CI ran beside them.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - RTL
     - final netlists
     - release 1.3's netlists
   * - ``clear_reset_sweep``
     - ``rst_n`` alone 13 to 72 core edges after the update edge, both resets -4 to 72
     - pass, 5.7 s
     - pass, 94.9 s
     - fails
   * - ``clear_busy_sweep``
     - a second update 1 to 9 ring cycles after a clear-only word, two rounds
     - pass, 3.9 s
     - pass, 26.2 s
     - fails
   * - ``clear_throughput``
     - 420 groups at N = 32 with streamed sets, 48 clear-only and 3 rejected words on the ring
     - pass, 2.4 s (failed on the first build)
     - pass, 11.7 s (failed on the first build)
     - fails

In the reset sweep every word was lost, at all 60 points of ``rst_n`` alone and all 77 points of
both resets. In the busy sweep the second update was ignored at 1 to 5 ring cycles and taken at
6 to 9, each time as the ``RING_BUSY`` capture on the same edge said. On the netlists the bench's
clock period is 0.71 ns, since the cell models' time precision is 10 ps (design review Y10).

Trials on the way
-----------------

- Without tapping the start's gates, the patch held 60 gates, among them AO332, OA331, OAI22 and
  OA21, which the pool lacks. Mapping release 1.4's top onto the pool's kinds and tapping the
  start's gate outputs of the same function gave 48 gates of pool kinds; a late derate of 1.5 in
  that synthesis made the cones shallower, 42 gates on the first build and 45 with the fix.
- The first assignment put the cones at the mean of their connections: ``acc_sat_q``'s path ran
  485 um through x1 gates and missed setup by 90.7 ps, and a ``cfg_word`` flop's mux sat in another
  cluster (-30.8 ps). Placing the flops first, each register's driver at its register and buffering
  nets beyond 100 um fixed both.
- The first build of the fix needed five AND4 around the ring, whose clusters hold four, and put
  one 94 um away in c10: the ``CFG_ERR`` chain crossed c16, c10 and c13 through two buffers and
  missed setup by 26.3 ps in the stage's timing. With an AND5 allowed to serve as an AND4, the
  chain stays in the ring's clusters (+41.4 ps).
- A tap rule that reads the slack at the start's loads, and stops the stage where a tap below the
  margin has no free buffer, stopped on ``rst_q`` at -28.4 ps: its load, the reset tree's first
  buffer, leads to changed registers too. The rule was left as it was (design review Y2).
- Limiting the stage's routing to M2 to M5, to change fewer masks, made the router rework the
  start's wires above M5: 3,571 violations after 13 minutes. The stage keeps the flow's M2 to M7.
- The sign-off bench's ``clear`` run with the reset and edge sweeps took 34.8 s in the sign-off
  command's simulator, and all runs 53.8 s against its 40 s for all runs together; it runs the
  short cases, and the sweeps run in ``make check-clear-rtl`` and ``check-clear-netlist``.
- Sign-off's frozen check refuses a start equal to the final layout, which release 1.4's
  unchanged tile is; the tile's configuration has no ``[frozen]`` table, and
  ``make check-release-builds`` holds its final DEF to release 1.3's release run.

Record
------

``runs/signoff.csv`` was renewed by whole ``signoff run --record`` runs, first of release 1.4's
tile (``SIGNOFF PASS ssa_tile: 27 passed``) and then of its engine (``SIGNOFF OPEN ssa_engine:
30 passed; open: goals``), on the working checkout's build of the same design (final DEFs equal
to this build's). Against the first build's rows, the engine's hold slack (1.497 to 1.827 ps),
synthesized cells (47,274 to 46,853) and wire length (606,502 to 606,791 um) moved; the tile's
rows did not. In ``make signoff`` of 2099c8e the record check passed at both levels
(``record 17 of 17`` at the tile and ``18 of 18`` at the engine).

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone gave ``ci: 27 passed, 0 failed`` on 2099c8e,
the commit signed off here, and again on 45d89f4, the commit that adds this record; the commit
after it adds only this line. On 09d580a, the first build with the three new bench runs, it gave
``ci: 26 passed, 0 failed`` with ``check-clear-throughput`` failing and counted as pending.

Not checked, or open
--------------------

- The engine's power goal (``signoff/pending``).
- Design review Y1 and Y2: taps left unbuffered, ``rst_q`` among them, and the tap rule that
  reads the driver's slack; Y3 dead start cones; Y5 13 masks changed; Y10 the netlist runs'
  clock period of 0.71 ns.
- The reset sweep never saw a word applied after a reset in an update (design review Y11).
