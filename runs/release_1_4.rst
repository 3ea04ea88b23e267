Release 1.4 sign-off from a clean checkout
==========================================

``make signoff`` ran on a clean checkout of commit 81b233e, with an empty build folder, at 8
threads. It built the tile, release 1.0.2's engine to its finished layout, release 1.1's engine
by the change stage, release 1.2's tile and engine, release 1.3's tile and engine by the spare
stage, and release 1.4's engine by the metal stage on release 1.3's finished engine, each in its
copy. It ran the sign-off command once on release 1.4's tile and once on its engine, and then
the project's 26 checks in release 1.4's copy. The tile gave
``SIGNOFF PASS`` and the engine ``SIGNOFF OPEN``, with every check passed but its power goal,
which ``signoff/pending`` lists: 366.49 mW on the workload against the specification's
350.2 mW. All 26 project checks passed (``signoff: 34 passed, 0 failed`` with the builds and
sign-off runs). ``signoff run --release`` then ran at both levels on the same build: ``SIGNOFF PASS`` at the tile,
and ``SIGNOFF FAIL`` at the engine on the same goal (31 passed, failed: goals), since a release
run allows nothing open.

.. image:: ssa_engine_release_1_4.png
   :width: 320

The picture is release 1.4's finished engine (``make -C build/release_1_4 RELEASE=1.4
LEVEL=ssa_engine picture STAGE=final PICTURE_WIDTH=600``). The second shows only the macros and
the 57 spares that the change used, highlighted (``PICTURE_HIGHLIGHT`` set to their names from
``reports/metal_spares.tsv``): most lie in the four clusters around the ring and the sequencer
at the top edge, and a few along the path down to the accumulator's overflow registers.

.. image:: ssa_engine_release_1_4_used_spares.png
   :width: 320

Sign-off
--------

::

    signoff: pass build-ssa_tile                 67 s
    signoff: pass build-ssa_engine              168 s
    signoff: pass build-ssa_engine_1_1          216 s
    signoff: pass build-release_1_2             521 s
    signoff: pass build-release_1_3             246 s
    signoff: pass build-release_1_4             308 s
    signoff: pass ssa_tile_1_4                  412 s
    signoff: pass ssa_engine_1_4               1624 s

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

    signoff: pass check-targets                   2 s
    signoff: pass check-utilization               0 s
    signoff: pass check-channels                  0 s
    signoff: pass check-slvt                      1 s
    signoff: pass check-hold                      1 s
    signoff: pass check-ir                        1 s
    signoff: pass check-flat-timing             224 s
    signoff: pass check-skew-hier               182 s
    signoff: pass check-scan-shift               43 s
    signoff: pass check-xprop-reset               1 s
    signoff: pass check-saturate-ports            2 s
    signoff: pass check-stored-sets               1 s
    signoff: pass check-pe-operands               1 s
    signoff: pass check-mutant-proofs             8 s
    signoff: pass check-reset-proof-18          703 s
    signoff: pass check-reset-proof-109          96 s
    signoff: pass check-equiv                   147 s
    signoff: pass check-handoff-all            1025 s
    signoff: pass check-handoff-off-grid       1026 s
    signoff: pass check-lef-unchanged             1 s
    signoff: pass check-acc-sat-faults           12 s
    signoff: pass check-spares                    1 s
    signoff: pass check-clear-rtl                12 s
    signoff: pass check-clear-netlist            88 s
    signoff: pass check-masks                    45 s
    signoff: pass check-release-builds            1 s
    signoff: 34 passed, 0 failed

    PASS VDD    tile 0.421% + top 1.170% = 1.591% (11.14 mV of 0.70 V), at most 3%
    PASS VSS    tile 0.392% + top 1.008% = 1.401% (9.80 mV of 0.70 V), at most 3%
    flat_timing SS: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 9.7 ps
    flat_timing FF: setup WNS 169.8 ps, TNS 0.0 ps, hold WNS 1.9 ps
    flat_timing SS: group stall setup slack 54.1 ps over 11838 endpoints
    flat_timing FF: group broadcast hold slack 13.2 ps over 4480 endpoints
    skew_hier SS clk: 51885 clock pins (22 SRAM), arrival 277.2 to 320.8 ps, skew 43.5 ps (limit 120)
    skew_hier FF clk: 51885 clock pins (22 SRAM), arrival 162.2 to 189.2 ps, skew 27.0 ps (limit 120)
    skew_hier FF ring_clk: 96 clock pins (0 SRAM), arrival 57.0 to 67.8 ps, skew 10.8 ps (limit 120)
    ssa_engine scan_shift: PASS, 48 chains over 1236 cycles
    netlist xprop_reset: 400 clk cycles after both resets, 0 unknown on the core outputs, 0 on ring_out
    handoff ssa_engine liberty FF: PASS, 6558 arcs of 1639 ports within -4 to +4 ps (...); worst act_tdata[356] setup rise: Liberty -87.5 ps, flat -89.3 ps, difference +1.8 ps
    lef_same: PASS, 1652 pins, outline and blockages equal (13319 lines)
    ---- summary     ssa_engine: 17 clusters, 442 spares (57 used), 136 tie cells, 14447 registers
    clear netlist clear_flags: PASS
    clear netlist clear_words: PASS
    clear netlist clear_stall: PASS
    clear netlist clear_ring: PASS
    clear netlist clear_resets: PASS
    clear netlist clear_edge: PASS
    differing layers: 19/0 M1 drawing, 21/0 V1 drawing, 20/0 M2 drawing, 25/0 V2 drawing, 30/0 M3 drawing, (...) 70/0 M7 drawing
    highest differing metal: M7 (70/0)
    mask_diff: PASS
    release_defs: PASS, 8 of 8 DEFs equal their release runs

The change
----------

The metal stage took the difference between release 1.2's synthesized top and release 1.4's top
mapped onto the pool's kinds (``flow/ssa_engine/metal_cells.txt``, late derate 1.5). Four
registers changed their next state (``act_error_q``, ``wgt_error_q``, ``config_error_q``,
``acc_sat_q``) and eight were new (``cfg_word[31:28]`` on ``clk``, ``update_word[31:28]`` on
``ring_clk``). The change is 42 gates and 8 flops; 22 of its inputs tap gate outputs of the start
that give the function it needs, found by simulation and judged by the equivalence checks.

.. list-table:: Spares taken (``reports/metal_assign.txt``, ``reports/metal.figures``)
   :header-rows: 1

   * - kind
     - cells
     - serving
   * - INVx2
     - 9
     - INV
   * - AO32x1
     - 9
     - 7 AO32, 2 AO21 with two inputs joined
   * - SDFHx1
     - 8
     - the new flops
   * - AND2x2, AND4x1, AND5x1
     - 5, 4, 2
     - same kinds
   * - AO21x1, AOI21x1
     - 4, 3
     - same kinds
   * - OR2x2, OR3x1, NOR2x1, NAND2x1
     - 3, 1, 1, 1
     - same kinds
   * - BUFx4
     - 7
     - five new nets beyond 100 um, two taps of start nets whose driver lost its margin
   * - all
     - 57 of 442
     - clusters c12 9, c13 18 (both tap buffers among them), c15 13, c16 10, c06 4, c03 2, c10 1

- Nets: 57 new nets, 106 nets of the start rewired (tapped nets, the tie nets that lost loads,
  five clock leaves, scan and scan-enable nets, the four rewired register inputs), and four more
  whose wires the router moved although the change did not touch their pins (``_050862_``,
  ``_051678_``, ``net17782``, ``net20237``). ``rerouted_nets.py`` finds the same 110 by comparing
  release 1.3's and 1.4's final DEFs.
- Longest connection of a gate: 193.0 um (``change_30``, the reduction of the accumulator's
  overflow flags towards ``acc_sat_q``), carried by ``spare_c03_6``. 14 gates have a connection
  longer than the 100 um reach; five of those nets took a spare buffer.
- Flops: the four ``clk`` flops stand 0.3 to 3.0 um from the flop whose leaf they share; the four
  ``ring_clk`` flops 0.3, 58.9, 70.8 and 71.7 um, since the clusters beside the ring hold only
  eight flops and the change took them all.
- Cells: 0 added, removed, resized or moved, and no fill changed (the stage's own count, and
  sign-off's ``frozen``). 16 cells of the start's old cones are left with no load on their outputs.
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
   * - 61 (57 spare outputs and 4 rewired register inputs)
     - +55.7 / +320.0 ps
     - +19.0 / +68.5 ps
   * - ``acc_sat_q/D`` (193 um from the overflow flags, one buffer)
     - +55.7 ps
     - +53.3 ps
   * - ``config_error_q/D``, ``wgt_error_q/D``, ``act_error_q/D``
     - +132.8, +205.9, +320.0 ps
     - +68.5, +75.6, +28.2 ps

The worst setup path is the accumulator's: ``stage3_overflow`` through the start's reduction and
the change's ``change_30``, its buffer and the AO32 at ``acc_sat_q``. The worst hold is at the
ring's new flops (``update_word[31]`` +19.0 ps, ``update_word[30]`` +20.0 ps), whose leaves were
stretched.

The change's paths keep more than the 30 ps that the plan kept back, the longest connections
through their buffers included. The start's paths that the change loads are the weaker side:
two taps had no free buffer within 30 um, ``rst_q`` among them (design review Y1).

Start paths through the tapped nets
-----------------------------------

``make -C build/release_1_4 RELEASE=1.4 LEVEL=ssa_engine tap-paths`` was run afterwards on the
same clean build of 81b233e (its finished engines of releases 1.3 and 1.4 and their views'
extraction, in the layout tool's timer). For each of the 47 nets of the start that the change
taps, it takes the worst slack over the start's own loads of that net, so the change's new paths,
which end at spare pins, are left out (design review Y2). The three weakest at SS:

.. code-block:: text

   net              driver                                           loads   1.3 ps   1.4 ps  lost ps
   _024263_         _057189_/Y                                           2     96.1     56.4     39.7
   _013863_         rst_q$_DFF_P_/QN                                     1     85.7     56.4     29.3
   _013853_         stall_q_accum$_DFF_P_/QN                             4     79.1     53.9     25.2
   tap_paths SS: 47 tapped nets, start loads' worst slack 53.9 ps (_013853_), largest loss 205.6 ps (_051002_), 2 with no constrained path left in release 1.4 (_051847_ _051850_)
   tap_paths FF: 47 tapped nets, start loads' worst slack 22.9 ps (_013450_), largest loss -4.4 ps (_013929_), 2 with no constrained path left in release 1.4 (_051847_ _051850_)

The core reset register ``rst_q`` (net ``_013863_``) went from 85.7 to 56.4 ps at SS through its
own load. The two largest losses (205.6 and 203.8 ps) are on nets whose start paths keep more than
2 ns, and the next (149.2 ps) on the ring's ``cfg_load``, which keeps 205.9 ps. Hold at FF gained
on every tapped net that keeps a constrained path. The two nets with none left each have one start
load, ``_084409_`` and ``remap12414``, which are dead cells of design review Y3. The stage's tap
rule itself is unchanged, so Y1 and Y2 stay open as findings on the rule. Each start path through a
tapped net keeps at least 53.9 ps at SS.

Against release 1.3
-------------------

Release 1.3's figures are from ``make signoff`` of ef68717 (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - figure (engine unless named)
     - release 1.3
     - release 1.4
   * - workload power, TT
     - 366.47 mW
     - 366.49 mW
   * - leakage, TT
     - 2.18 mW
     - 2.18 mW
   * - setup slack, SS
     - +41.9 ps
     - +41.8 ps
   * - hold slack, FF
     - +1.47 ps
     - +1.50 ps
   * - flat timing, whole engine, setup SS / hold FF
     - +22.2 / +3.3 ps
     - +22.2 / +1.9 ps
   * - flat timing, ``stall`` group, setup SS / hold FF
     - +63.7 / +15.3 ps
     - +54.1 / +15.3 ps
   * - flat timing, ``broadcast`` group, setup SS / hold FF
     - +183.4 / +13.2 ps
     - +183.4 / +13.2 ps
   * - clock skew across the hierarchy, SS / FF
     - 43.6 / 27.0 ps
     - 43.5 / 27.0 ps
   * - static IR drop, VDD / VSS, top; both levels
     - 1.17 / 1.01%; 1.591 / 1.401%
     - 1.17 / 1.01%; 1.591 / 1.401%
   * - cell area; wire length
     - 10,097 um2; 601,482 um
     - 10,097 um2; 606,502 um
   * - timed endpoints; under an exception
     - 71,374; 232
     - 71,406; 248
   * - bench run time, all runs (tile)
     - 20.4 s (18.6 s)
     - 26.5 s (15.7 s)
   * - tile: setup, hold, power, IR
     - +21.4 ps, +7.76 ps, 15.50 mW, 0.42 / 0.39%
     - the same (release 1.3's layout)

The ``stall`` group lost 9.6 ps because the change taps ``stall_q_accum`` for ``acc_sat_q``'s set
term. The 32 more timed endpoints and 16 more under an exception are the eight new flops and their
ring-to-core paths. Release 1.3's figures come from its run record and from the report of its
engine's sign-off run in that build (leakage 2.1818 mW then, 2.1818 mW now: the used spares were
already in the layout and leaked as they do now).

Views
-----

``flow/lib/view_changes.py`` compared release 1.4's engine views with release 1.3's, of the same
build folder:

.. list-table:: Largest move of each kind of arc, release 1.3 to release 1.4
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup, ``ring_shift`` and ``ring_update``
     - +201.5 ps
     - +137.8 ps
     - +95.1 ps
   * - hold, ``ring_rst_n``
     - +12.8 ps
     - +7.8 ps
     - +5.2 ps
   * - ``ring_clk`` insertion, latest
     - +13.9 ps
     - +10.8 ps
     - +9.1 ps
   * - hold, ``scan_in[47]`` (the ring chain)
     - +10.2 ps
     -
     -
   * - clock to output, scan outputs (``scan_out[14]``)
     - +4.3 ps
     - +2.8 ps
     - +2.1 ps
   * - every other functional port, setup and hold
     - 1.2 ps at most
     -
     -
   * - ``clk`` insertion
     - +0.1 ps
     -
     -

The ring's control inputs now also reach the new ``update_word`` flops, through the change's
gates and across the 59 to 72 um that three of them stand from the ring; ``ring_clk`` runs at
5 ns, and sign-off's ``slack`` passes. Each view still agrees with flat timing within the hand-off
check's bounds.

The tile's views are release 1.3's files.

DRC windows
-----------

Sign-off's DRC checks a sample of the die's 10 um windows. The windows of the engine's run of
``make signoff`` (seed 0, labelled ``ssa_engine`` below) held 42 of the 57 used spares and 136 of
the 154 changed nets that have a wire. One more run, ``signoff run signoff/ssa_engine_1_4.toml
--only drc --seed 1 --out build/signoff/r14_drc_s1``, on the first release 1.4 build in the
working checkout, whose final DEF has the same hash as this build's (``dd52ae52...``), passed
with 0 markers outside the stock rules, and with it every used spare and every changed net with
a wire lay in a window (``make spare-drc-windows METAL_DRC_RUNS='build/signoff/release_1_4/ssa_engine
.../r14_drc_s1'``). The 13 changed nets without a wire are tie nets that lost all their loads.

::

    cell spare_c03_17     r14_drc_s1/window185
    cell spare_c03_6      r14_drc_s1/window185
    cell spare_c06_12     r14_drc_s1/window132
    cell spare_c06_2      ssa_engine/window141
    ...
    net  _001163_                                 r14_drc_s1/window108 r14_drc_s1/window109 r14_drc_s1/window121 r14_drc_s1/window129 r14_drc_s1/window176 r14_drc_s1/window185 r14_drc_s1/window34 r14_drc_s1/window48 r14_drc_s1/window64 ssa_engine/window116 ssa_engine/window124 ssa_engine/window133 ssa_engine/window49 ssa_engine/window67
    net  _001164_                                 r14_drc_s1/window185 r14_drc_s1/window48 r14_drc_s1/window53 r14_drc_s1/window64 ssa_engine/window49 ssa_engine/window54 ssa_engine/window67
    net  _001165_                                 r14_drc_s1/window185 r14_drc_s1/window19 r14_drc_s1/window190 r14_drc_s1/window4 ssa_engine/window19
    ...
    result: 438 windows from 2 runs; 57 of 57 used spares and 154 of 154 changed nets with wires lie in one (13 changed nets have no wire)

Trials on the way
-----------------

- Without tapping the start's gates, the patch held 60 gates, among them AO332, OA331, OAI22 and
  OA21, which the pool lacks. Mapping release 1.4's top onto the pool's kinds and tapping the
  start's gate outputs of the same function gave 48 gates of pool kinds; a late derate of 1.5 in
  that synthesis made the cones shallower, 42 gates.
- The first assignment put the cones at the mean of their connections: ``acc_sat_q``'s path ran
  485 um through x1 gates and missed setup by 90.7 ps, and a ``cfg_word`` flop's mux sat in another
  cluster (-30.8 ps). Placing the flops first, each register's driver at its register and buffering
  nets beyond 100 um fixed both.
- The new ``cfg_word`` muxes loaded the start's enable inverter (an INVx1) and the start's
  ``cfg_word[2]`` lost 24.7 ps; the tap rule moved those loads behind a spare buffer.
- Limiting the stage's routing to M2 to M5, to change fewer masks, made the router rework the
  start's wires above M5: 3,571 violations after 13 minutes. The stage keeps the flow's M2 to M7.
- The sign-off bench's ``clear`` run with the reset and edge sweeps took 34.8 s in the sign-off
  command's simulator, and all runs 53.8 s against its 40 s for all runs together; it now runs the
  short cases, and the sweeps run in ``make check-clear-rtl`` and ``check-clear-netlist``.
- Sign-off's frozen check refuses a start equal to the final layout, which release 1.4's
  unchanged tile is; the tile's configuration has no ``[frozen]`` table, and
  ``make check-release-builds`` holds its final DEF to release 1.3's release run.

Bench runs added after the sign-off
-----------------------------------

Three runs were added to the bench after ``make signoff`` of 81b233e, for design review Y7 to Y9,
by an engineer who had no part in the RTL. They change no earlier run and leave the design as it
was signed off. Results on the RTL of the current patch and on the final netlists of the clean
build of 81b233e:

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - RTL
     - final netlists
     - release 1.3's netlists
   * - ``clear_reset_sweep``
     - ``rst_n`` alone 13 to 72 core edges after the update edge, both resets -4 to 72
     - pass, 3.7 s
     - pass, 37.4 s
     - fails
   * - ``clear_busy_sweep``
     - a second update 1 to 9 ring cycles after a clear-only word, two rounds
     - pass, 2.2 s
     - pass, 7.4 s
     - fails
   * - ``clear_throughput``
     - 420 groups at N = 32 with streamed sets, 48 clear-only and 3 rejected words on the ring
     - fails
     - fails
     - fails

.. code-block:: text

   rtl clear_throughput ERROR cycle 15256 (10817000 ps): clears during a stream: 2 empty slots before group 337
   netlist clear_throughput ERROR cycle 15254 (1083000 ps): clears during a stream: 2 empty slots before group 344

Stream word 44 (``c3694b00``, which clears ``CFG_ERR`` and ``ACC_SAT``) has its update edge in
cycle 12519, and its ``cfg_load`` comes in cycle 12523, while the decision for group 337's first
pass is valid and the loader is idle. ``decision_void`` in the sequencer takes every
``cfg_load``, so the pass's load starts in cycle 12525 instead of 12524, and the buffer's bank
parity turns that cycle into two empty slots. A rejected word does the same, in release 1.3
too. Neither kind changes the pending configuration, so the decision needs voiding only for a
good configuration word. On the RTL, ``decision_void = (cfg_load & word_good) | free_now |
load_start`` passes all nine clear runs and ``throughput``. Release 1.4 as signed off does not
carry it, so ``make check-clear-throughput`` fails and is listed in ``signoff/pending``.
``clear_reset_sweep`` and ``clear_busy_sweep`` joined ``make check-clear-rtl`` and
``check-clear-netlist``, and all three joined the netlist self-test, which fails each on
release 1.3's netlists. The netlist figures in the table come from ``make -C build/release_1_4
RELEASE=1.4 check-clear-netlist`` with ``CLEAR_NETLISTS`` set to that build's final netlists.

Record
------

``runs/signoff.csv`` was renewed by whole ``signoff run --record`` runs of release 1.4's tile
(``SIGNOFF PASS``) and engine (``SIGNOFF OPEN`` on ``goals``) on the first release 1.4 build in
the working checkout, whose final DEFs equal this build's. Against release 1.3's rows, the
engine's excepted endpoints (232 to 248), timed endpoints, wire length, synthesized cells,
power, setup and hold slack moved; the tile's rows did not. In ``make signoff`` of 81b233e the
record check passed at both levels (``record 18 of 18`` at the engine). An earlier recording
run of the tile failed on ``frozen`` (start equal to the final layout) and was run again once the
tile's configuration had no ``[frozen]`` table, and an engine run made before the tile had a
run of its own read the top's power without the tiles (242.48 mW) and failed ``levels``; neither
was kept.

CI
--

``.ci/run`` with an empty ``HOME`` on clean clones gave ``ci: 26 passed, 0 failed`` on 81b233e and
again on ab7cbc6, the commit that adds this record; the commits after it change only documents.

Not checked, or open
--------------------

- The engine's power goal (``signoff/pending``).
- Design review Y1 and Y2: taps left unbuffered, ``rst_q`` among them; Y3 dead start cones;
  Y5 13 masks changed.
- ``clear_throughput`` fails: clear-only words during a stream cost 2 slots at one group
  boundary (``signoff/pending``, below).
