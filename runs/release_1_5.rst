Release 1.5 sign-off from a clean checkout
==========================================

Release 1.5 is the 1.50 GHz grade: release 1.4's function, synthesized and laid out again at both
levels for a 667 ps core period at SS, in release 1.4's outlines and with its pins and SRAMs in
place. ``make signoff`` ran on a clean checkout of commit 6003a14, with an empty build folder, at
8 threads. It built the tile, release 1.0.2's engine, release 1.1's engine by the change stage,
release 1.2's tile and engine, release 1.3's tile and engine by the spare stage, release 1.4's
engine by the metal stage and release 1.5's tile and engine by the whole flow, each in its copy.
It ran the sign-off command once on release 1.5's tile and once on its engine, and then the
project's 27 checks, all but two in release 1.5's copy. Both levels gave ``SIGNOFF PASS``.
26 project checks passed, and ``check-targets`` failed on one verdict, which ``signoff/pending``
lists: the tile starts at 73.0% utilization in release 1.4's outline, against 72%.
``signoff run --release`` then ran at both levels on the same build and passed at both.

The run did not finish in one piece. While ``check-handoff-all`` ran, the machine's disk filled
(the working build's power trials had written 13 GB of VCD beside it), and the check stopped with
``no space left on device`` in its flat session. The seven checks after it failed at once with
empty logs, and the shell that had started ``make signoff`` was then lost, so ``check-masks`` and
``check-release-builds`` did not run. After space was freed, those ten checks were run again, one
after another, by the same targets that ``make signoff`` calls (``make signoff-check-NAME``), in
the same clean build, and all ten passed (below). The builds, both sign-off runs and the first 17
checks had finished before the disk filled. The tile's release run ended as the disk filled,
with ``SIGNOFF PASS``; the engine's, started then, stopped with an error in its bench for lack of
space and was run again once space was freed.

.. image:: ssa_engine_release_1_5.png
   :width: 320

.. image:: ssa_tile_release_1_5.png
   :width: 240

The pictures are release 1.5's finished engine and tile (``make -C build/release_1_5 RELEASE=1.5
LEVEL=... picture STAGE=final``), drawn from the working build of the same commit, whose final
DEFs have the same hashes as this build's.

Sign-off
--------

::

    signoff: pass build-ssa_tile                 68 s
    signoff: pass build-ssa_engine              133 s
    signoff: pass build-ssa_engine_1_1          143 s
    signoff: pass build-release_1_2             371 s
    signoff: pass build-release_1_3             172 s
    signoff: pass build-release_1_4             176 s
    signoff: pass build-release_1_5             373 s
    signoff: pass ssa_tile_1_5                  480 s
    signoff: pass ssa_engine_1_5               1673 s

    SIGNOFF PASS ssa_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 32 passed; not applicable: antenna, rebuilt

    tile:   figures: power_mw=16.721 period_ns=0.667 setup_slack_ns=0.022658 hold_slack_ns=0.007507
    engine: figures: power_mw=385.33 period_ns=0.667 setup_slack_ns=0.021927 hold_slack_ns=0.00626
            synth_cells=46805 cell_area_um2=10260 wire_length_um=6.0284e+05 max_delays_ns=0.667
    PASS  frozen       4 of 4 items passed        (both levels: ports, pins, pin_order, outline
                                                   against release 1.4's final DEFs)
    PASS  goals        4 of 4 items passed        (engine: period_ns 0.667, power_mw 385.33 at most
                                                   397.4; tile 3 of 3, power_mw 16.72 at most 16.97)
    PASS  power        4 of 4 items passed
            note: each ssa_tile counts with the 16.72 mW of its own run
    PASS  drc          3 of 3 items passed
            note: the deck ran on 219 of the die's 1092 windows; --seed draws others
    PASS  record       18 of 18 items passed

Project checks
--------------

::

    make signoff, in release 1.5's copy:
    signoff: fail check-targets                   2 s   (listed in signoff/pending)
        FAIL start       the core is kept at 1274 sites by 256 rows, and its cells take 73.0% of it
                         at the floorplan, target 72% at most
    signoff: pass check-utilization               0 s   (tile placed 75.4%, final 79.8%, band 70 to 80%)
    signoff: pass check-channels                  0 s   (9.972 to 9.984 um, at most 10.0 um)
    signoff: pass check-slvt                      1 s   (tile 12.4%, top 9.3%, engine 11.6%)
    signoff: pass check-hold                      1 s   (tile 4.76%, top 6.54%, engine 5.21%)
    signoff: pass check-ir                        1 s   (VDD 1.569%, VSS 1.443%, at most 3%)
    signoff: pass check-flat-timing             207 s
        flat_timing SS: setup WNS 20.8 ps, TNS 0.0 ps, hold WNS 17.8 ps
        flat_timing SS: group stall setup slack 78.9 ps, group broadcast setup slack 146.8 ps
        flat_timing FF: setup WNS 134.7 ps, TNS 0.0 ps, hold WNS 6.3 ps
        flat_timing FF: group stall hold slack 16.1 ps, group broadcast hold slack 11.3 ps
    signoff: pass check-skew-hier               160 s   (clk 45.0 ps at SS, 34.9 ps at FF, limit 120)
    signoff: pass check-scan-shift               54 s   (4 and 48 chains over 1236 cycles)
    signoff: pass check-xprop-reset               1 s
    signoff: pass check-saturate-ports            3 s
    signoff: pass check-stored-sets               2 s
    signoff: pass check-pe-operands               1 s
    signoff: pass check-mutant-proofs             7 s
    signoff: pass check-reset-proof-18          460 s
    signoff: pass check-reset-proof-109         103 s
    signoff: pass check-equiv                   223 s
    signoff: fail check-handoff-all             109 s   (no space left on device)
    signoff: fail check-handoff-off-grid          1 s   and the six after it, with empty logs

    run again by make signoff-check-NAME in the same build:
    signoff: pass check-handoff-all            1029 s   (worst tile +0.5 ps, engine +2.1 ps, scan_out[19])
    signoff: pass check-handoff-off-grid       1033 s   (worst tile +0.4 ps, engine +2.0 ps, act_tdata[400])
    signoff: pass check-lef-unchanged             1 s   (1,652 and 977 pins equal to release 1.4's)
    signoff: pass check-acc-sat-faults            7 s
    signoff: pass check-spares                    1 s   (tile 52 spares and 16 ties, top 468 and 144)
    signoff: pass check-clear-rtl                13 s
    signoff: pass check-clear-netlist            68 s
    signoff: pass check-clear-throughput          7 s
    signoff: pass check-masks                    46 s   (release 1.3's and 1.4's engines)
    signoff: pass check-release-builds            1 s   (9 of 9 DEFs equal their release runs)

    signoff run --release:
    SIGNOFF PASS ssa_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 32 passed; not applicable: antenna, rebuilt

Path classes
------------

Release 1.4's finished layouts were timed at 667 ps on their own parasitics before anything
changed (``runs/release_1_5_start.rst``). The same scripts (``make -f flow/grade.mk grade-paths
GRADE_SLACK=60 GRADE_CORNERS=SS``, the layout tool's timer with the views' SPEF) on release 1.5's
finished layouts give the classes below. No endpoint fails, and every class of release 1.4 keeps
at least 20 ps. Slack is in ps at SS.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4 at 667 ps
     - fix
     - release 1.5
   * - tile, multiplier (operand to product)
     - -19.8, 108 ends
     - synthesis, placement and repair at 667 ps
     - +20.8
   * - tile, partial-sum adder, row to row
     - -18.5, 191 ends
     - the same
     - +27.7
   * - tile, first-row adder behind ``psum_in``
     - -10.5, 30 ends
     - the same, with the 30% input budget kept
     - +20.3
   * - tile outputs
     - +1.2
     - the same
     - +19.1
   * - top, accumulator overflow
     - -3.3, 1 end
     - synthesis and repair at 667 ps
     - +47.0
   * - top, release 1.4's change on spare cells
     - -0.5, 1 end
     - the clears synthesized with the top
     - gone
   * - top, ``res_tready`` into the result FIFO
     - +4.7
     - repair at 667 ps, clocks kept
     - +22.7
   * - top, stream inputs into the skid
     - not listed
     - hold budgets counted 6 ps early (below)
     - +23.8
   * - top, accumulator, sequencer, feeder
     - +2.6 to +4.9
     - synthesis and repair at 667 ps
     - +38.1 to +44.5

The flat engine (``grade-flat``, both netlists and their SPEF) has no failing endpoint either:
its worst is +20.8 ps on the tiles' multipliers, the row-to-row adders keep +27.8 ps, ``res_tready``
+27.6 ps and the stream inputs +28.8 ps, and every top class of the table above keeps its figure
within 0.1 ps.

Sign-off reads the same layouts 0.8 ps worse at the engine (+21.9 ps, ``res_tready`` into
``u_accum.u_fifo.out_q[363]``) and 3.6 ps better in the tile (+22.7 ps).

Runs to the final layout
------------------------

Three layouts were made on the way, each at 8 threads, and judged by partial sign-off runs
(``--only timing,power,frozen,goals``, own ``--out``):

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - change that followed
   * - release 1.2's settings at 667 ps, tile sized for 72%
     - tile setup +22.0 ps, engine passed slack; ``frozen`` failed at both levels: the tile came
       out 71.604 x 73.440 um (release 1.4: 70.956 x 71.280) and the engine 257.904 x 420.660 um
       with it, and the unread ``wgt_tdata[120]`` moved to the right edge
     - the tile's core fixed at release 1.4's 1,274 sites by 256 rows
   * - the same with the tile's core fixed
     - tile: every check of the run passed (setup +22.5 ps, hold +7.5 ps, 16.72 mW); engine hold
       at FF -0.4 ps on ``act_tdata[549]`` into ``u_feeder.u_skid.head_q[549]`` (4 ends), the
       stream skid's registers clocked 29 ps after the FF mean
     - the routed ECO counts the engine's input hold budgets 6 ps early instead of 3 ps
   * - the same with 6 ps
     - engine slack passed (setup +21.9 ps, hold +6.26 ps at FF)
     - none: recorded by whole runs of both levels, then ``make signoff``

The flow's own figures of the final layout, setup WNS at SS and hold WNS at FF in ps, TNS and
utilization:

.. list-table::
   :header-rows: 1

   * - stage
     - tile setup / hold
     - tile cells, utilization
     - engine setup / hold
     - engine cells, utilization
   * - place
     - +39.3 / +4.4
     - 22,442, 75.4%
     - +10.3 / -15.4
     - 69,159, 30.7%
   * - cts
     - +1.8 / +6.1
     - 23,977, 78.6%
     - -17.6 / +6.0 (TNS -30.3)
     - 73,096, 31.9%
   * - groute
     - +15.6 / +6.4
     - 24,532, 79.2%
     - +23.1 / -4.6
     - 85,407, 34.9%
   * - droute
     - +18.0 / +4.3
     - 24,532, 79.2%
     - +27.6 / +6.3
     - 85,407, 34.9%
   * - routed ECO
     - +18.0 / +8.2
     - 24,923, 79.7%
     - +27.6 / +5.9
     - 85,407, 34.9%

The placed engine at 667 ps, with scan flops, clock gates, OCV and uncertainty in, was +10.3 ps
before the tree and -17.6 ps after it, 2.6% of the period, and +23.1 ps at global route, before
the first detailed route. The global router ended with 1 track of overflow on 1 edge at each
level, as in earlier releases, and the detailed router with 0 violations.

Against release 1.4
-------------------

Release 1.4's figures are from ``make signoff`` of 2099c8e (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - period at SS
     - 709 ps
     - 667 ps
   * - setup slack at SS, tile / engine
     - +21.4 / +41.8 ps
     - +22.7 / +21.9 ps
   * - hold slack at FF, tile / engine
     - +7.76 / +1.83 ps
     - +7.51 / +6.26 ps
   * - flat timing, whole engine, setup SS / hold FF
     - +22.2 / +1.8 ps
     - +20.8 / +6.3 ps
   * - flat timing, ``stall`` and ``broadcast``, setup SS
     - +63.8, +183.4 ps
     - +78.9, +146.8 ps
   * - clock skew across the hierarchy, SS / FF
     - 43.7 / 27.1 ps
     - 45.0 / 34.9 ps
   * - SLVT share, tile / top / whole
     - 10.2 / 5.6 / 9.0%
     - 12.4 / 9.3 / 11.6%
   * - hold cells, share of cell area, tile / top / whole
     - 4.78 / 5.36 / 4.93%
     - 4.76 / 6.54 / 5.21%
   * - workload power at TT, tile / engine
     - 15.50 / 366.49 mW
     - 16.72 / 385.33 mW
   * - energy a cycle, engine
     - 259.8 pJ
     - 257.0 pJ
   * - static IR drop, tile / engine / both
     - 0.42 and 0.39 / 1.17 and 1.01 / 1.59 and 1.40%
     - 0.35 and 0.39 / 1.22 and 1.05 / 1.57 and 1.44% (VDD and VSS)
   * - synthesized cells, tile / top
     - 19,868 / 46,853
     - 20,541 / 46,805
   * - cell area, tile / top
     - 3,732.5 / 10,097.1 um2
     - 3,795.2 / 10,259.9 um2
   * - wire length, tile / top
     - 92,687 / 606,791 um
     - 93,329 / 602,843 um
   * - engine clock insertion at SS (``clk`` view, max)
     - 304.8 ps
     - 335.4 ps

The views' largest moves against release 1.4's, by ``flow/lib/view_changes.py`` on the Liberty
files of both builds:

.. list-table::
   :header-rows: 1

   * - view
     - setup
     - hold
     - other
   * - engine, SS
     - ``ring_update`` -264.1 ps, ``act_tdata[1020]`` +84.9 ps
     - ``scan_in[9]`` +123.7 ps (to +36.6 ps)
     - ``clk`` insertion +30.6 ps, ``scan_out[19]`` clock-to-output +123.9 ps
   * - engine, FF
     - ``ring_update`` -117.7 ps, ``act_tdata[1020]`` +45.1 ps
     - ``scan_in[9]`` +63.2 ps (to +40.5 ps)
     -
   * - tile, SS
     - ``psum_in[88]`` -119.1 ps, ``psum_in[45]`` +106.2 ps
     - ``psum_in[92]`` +58.9 ps
     -
   * - tile, FF
     - ``psum_in[39]`` -70.0 ps, ``psum_in[45]`` +56.9 ps
     - ``psum_in[92]`` +30.6 ps
     -

The LEF abstracts are equal to release 1.4's (``make check-lef-unchanged``), so only the timing
views, the netlists, the SPEF and the GDS change for the chip.

Least hold margin
-----------------

The engine's least hold margin at FF stood at +1.47 to +1.83 ps in releases 1.2 to 1.4, on
``act_tdata`` into the stream skid. Those registers are clocked about 29 ps after the FF mean
from which sign-off counts the input budgets, and the routed ECO pads their inputs to its margin
against a reference register that differs from sign-off's, counted 3 ps early for the difference.
On release 1.5's second layout the difference was larger, and sign-off read -0.4 ps. Counting the
budgets 6 ps early gives +6.26 ps, and the engine's worst hold path is no longer a stream input
(sign-off's worst at FF ends in the feeder, ``gen_band[0]`` row skew). It raised the top's hold
cells from 5.36% to 6.54% of its cell area (design review Z3).

Power peak
----------

``make -C build/release_1_5 RELEASE=1.5 power-peak`` plays ``saturate_ports``, which reads and
writes the accumulator SRAMs, through both finished levels at 667 ps with the layout tool's power
at TT (on the working build of the same commit). It gives 375.89 mW, against 357.29 mW for
release 1.3 at 709 ps. The same trial on the workload gives 384.43 mW (sign-off: 385.33 mW). The
larger of each part over the two runs (the tiles, 136.75 mW, and the SRAMs' Liberty from the
workload, the top's logic, 59.01 mW, from ``saturate_ports``, the clock tree 11.60 mW and the
SRAM estimates 94 mW) sums to 392.63 mW, the peak figure given to the chip.

Record
------

``runs/signoff.csv`` was renewed by whole ``--record`` runs of release 1.5's tile (SIGNOFF PASS,
28 passed) and engine (30 passed, goals failed on the pending row of release 1.4's power miss,
which was then removed) on the working build of 6003a14. ``make signoff``'s record check compared
its runs with those figures: 17 of 17 at the tile and 18 of 18 at the engine passed. The
clean build's final DEFs of release 1.5 have the same sha256 as the working build's (tile
``383a8316...``, engine ``fea3fb9e...``).

CI
--

``.ci/run`` on a clean clone of 6003a14, with an empty HOME and an empty build folder, ran from
11:15 to 12:02 beside ``make signoff``'s builds and ended ``ci: 32 passed, 0 failed``. The step
``targets-release_1_5`` failed on the tile's start utilization and counted as pending by its row
in ``signoff/pending``. The new steps took: ``flow-release_1_5`` 430 s, ``equiv-release_1_5`` 407 s,
``early-release_1_5`` 251 s, ``gate-release_1_5`` 18 s. It ran again on 2c28a24, the commit of
the README and integration notes for release 1.5, from 13:17 to 14:04 with the machine otherwise
idle, and ended the same way: ``ci: 32 passed, 0 failed``, ``targets-release_1_5`` pending. The
commits after 2c28a24 change only documents.

Not checked, or open
--------------------

- The tile's start utilization, 73.0% against 72% (``signoff/pending``).
- The engine's input hold allowance of 6 ps is a margin between the two timers, not a fix at the
  cause (design review Z3). The output budgets' difference between the timers (Z7), the port
  buffers left to repair (Z8) and the flat check's single pair of parasitics (Z9) stay open.
- The workload activity with which the tile's placement prices power was recorded at 709 ps.
- The spare splice figures of the plan were not measured again at 667 ps.
- The feed-point analysis of the chip's M9 feed was not repeated.
- The four-state reset run keeps its 0.709 ns clock; it has no delays. The netlist bench runs at
  0.66 ns, the cell models' rounding of 0.667 ns.
- The SRAMs' timing and power are estimates from their typical-only views.
