Release 1.5: the start check apart, and the gate on the finished layouts
========================================================================

Two of release 1.5's checks were weaker than CI and ``make signoff`` are meant to be. This record
gives the cause, the change and the runs that judged it. No layout changed: the final DEFs of
the ``make signoff`` run below hash as those of release 1.5's first sign-off (tile
``383a8316...``, engine ``fea3fb9e...``), so the picture of release 1.5's engine stands.

.. image:: ssa_engine_release_1_5.png
   :width: 320

Start utilization
-----------------

The tile's start utilization of 73.0% in release 1.4's kept outline, against 72%, is a listed
miss. Its rows in ``signoff/pending`` were keyed to the whole floorplan and scan step,
``check-targets`` for ``make signoff`` and ``targets-release_1_5`` for CI, and the tally counts a
failing step as pending by its name alone. While the start was listed, every other verdict of
the step (outline, utilization band, keep-outs, pin edges, orientations, the 48 scan chains,
layers) could fail in release 1.5, or in an ECO on it, without failing either run.

The start is now a check of its own, ``make check-start`` (``checks/start.tcl``), and
``check-targets`` judges the rest. The rows are ``check-start`` and ``start-release_1_5``. CI runs
the start as its own steps; release 1.2's targets step runs both checks. CI's self-test gained a
tally case: the floorplan steps of CI and ``make signoff`` fail on a scan and a pin verdict and the
start steps on the start, read against ``signoff/pending`` as it stands, and the tally must fail
with both floorplan steps counted as failed. With the old rows::

    tally: targets-release_1_5 fails and is listed in signoff/pending
    tally: check-targets fails and is listed in signoff/pending
    tally: 0 passed, 2 failed
    ci-selftest: FAIL

and with the new rows::

    tally: start-release_1_5 fails and is listed in signoff/pending
    tally: check-start fails and is listed in signoff/pending
    ---- targets-release_1_5 (build/ci/tally_selftest/logs/targets-release_1_5.log)
    ---- check-targets (build/ci/tally_selftest/logs/check-targets.log)
    tally: fails as it must: tally: 0 passed, 2 failed
    ci-selftest: PASS

``make check-selftest`` runs ``check-start`` on five cases (``tests/cases/checks/start_*``): the
sized core and a kept outline at 71.5% pass, a kept outline at 73.0% fails with its ``FAIL
start`` line, and floorplan figures without a utilization line, or none at all, fail as
``cannot run``.

The gate on the finished layouts
--------------------------------

Release 1.5's spare stage places 68 cells in the tile and 612 at the top into the routed layout
and runs the detailed router again to connect their tie nets, which can move existing wires.
CI gated ``eco.odb``, the database before that stage, so a short, an open or lost slack from the
second route would have shown only in ``make signoff``. ``ci-gate-release_1_5`` now gates
``final.odb`` at both levels (after the spare route and the fill), and ``ci-equiv-release_1_5``
proves that netlist against the RTL.

CI of commit 8e52457 (``.ci/run``, empty HOME, clean clone, 4 threads)::

    flow_gate ssa_tile: build/ssa_tile/final.odb
    PASS routes: 26141 signal nets routed
    PASS drc: no router violation
    PASS constraints: constraints/ssa_tile_func.sdc matches every object, and every endpoint is
         constrained (4 spare flops with a tied clock left out)
    PASS slack: setup and hold met at SS, FF
    flow_gate ssa_engine: build/ssa_engine/final.odb
    PASS routes: 78895 signal nets routed
    PASS drc: no router violation
    PASS slack: setup and hold met at SS, FF
    equiv ssa_tile: PASS
    equiv_netlist: ... without scan_out and 123446 fill, decap and tap cells
    equiv ssa_engine: PASS
    ci: start-release_1_5 fails and is listed in signoff/pending
    ci: 34 passed, 0 failed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before (825bda8)
     - after (8e52457)
   * - what the start rows cover
     - every floorplan and scan verdict
     - the start utilization alone
   * - release 1.5's ``check-targets`` in CI and ``make signoff``
     - failed, counted as pending
     - passes (22 PASS verdicts over both levels in ``make signoff``)
   * - release 1.5's start utilization
     - 73.0%, listed
     - 73.0%, listed
   * - database that CI gates and proves for release 1.5
     - ``eco.odb``
     - ``final.odb``
   * - CI steps
     - 32 passed, 0 failed
     - 34 passed, 0 failed
   * - ``make signoff`` steps
     - 7 builds, 2 sign-off runs, 27 checks
     - 7 builds, 2 sign-off runs, 28 checks (36 passed, ``check-start`` listed)

Make signoff
------------

``make signoff`` ran on a clean checkout of commit 8e52457 with an empty build folder, at 8
threads, in one piece (144 minutes). Both levels gave ``SIGNOFF PASS`` with the figures of the
first run (tile setup +22.7 ps, hold +7.51 ps, 16.72 mW; engine setup +21.9 ps, hold +6.26 ps,
385.33 mW), and 27 of the 28 project checks passed. ``check-start`` failed on its listed row,
and ``check-targets`` passed::

    signoff: pass build-ssa_tile                 82 s
    signoff: pass build-ssa_engine              146 s
    signoff: pass build-ssa_engine_1_1          163 s
    signoff: pass build-release_1_2             433 s
    signoff: pass build-release_1_3             205 s
    signoff: pass build-release_1_4             230 s
    signoff: pass build-release_1_5             486 s
    signoff: pass ssa_tile_1_5                  578 s
    signoff: pass ssa_engine_1_5               2142 s
    signoff: pass check-targets                   2 s
    signoff: fail check-start                     0 s   (listed in signoff/pending)
        FAIL start       the core is kept at 1274 sites by 256 rows, and its cells take 73.0% of it
                         at the floorplan, target 72% at most
    signoff: pass check-utilization               0 s
    signoff: pass check-channels                  0 s
    signoff: pass check-slvt                      1 s
    signoff: pass check-hold                      1 s
    signoff: pass check-ir                        1 s
    signoff: pass check-flat-timing             265 s
    signoff: pass check-skew-hier               195 s
    signoff: pass check-scan-shift               65 s
    signoff: pass check-xprop-reset               2 s
    signoff: pass check-saturate-ports            4 s
    signoff: pass check-stored-sets               2 s
    signoff: pass check-pe-operands               1 s
    signoff: pass check-mutant-proofs             8 s
    signoff: pass check-reset-proof-18          520 s
    signoff: pass check-reset-proof-109         122 s
    signoff: pass check-equiv                   221 s
    signoff: pass check-handoff-all            1224 s
    signoff: pass check-handoff-off-grid       1349 s
    signoff: pass check-lef-unchanged             1 s
    signoff: pass check-acc-sat-faults            8 s
    signoff: pass check-spares                    2 s
    signoff: pass check-clear-rtl                16 s
    signoff: pass check-clear-netlist            80 s
    signoff: pass check-clear-throughput          7 s
    signoff: pass check-masks                    65 s
    signoff: pass check-release-builds            1 s
    signoff: check-start fails and is listed in signoff/pending
    signoff: 36 passed, 0 failed

    SIGNOFF PASS ssa_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 32 passed; not applicable: antenna, rebuilt
    targets ssa_tile: PASS
    targets ssa_engine: PASS
    release_defs: PASS, 9 of 9 DEFs equal their release runs

The final DEFs of release 1.5 in this build have the SHA-256 hashes below, whose first eight
digits are those that ``release_1_5.rst`` records for the first sign-off::

    383a8316972fc6a2555b605db7c5375ca74b1d1f545dae56f96c3c93071a23db  ssa_tile final.def
    fea3fb9eddcd61d37219d4acc57b20372837ecdf65bc2169edaca453252ac155  ssa_engine final.def

Not run again
-------------

``signoff run --release`` was not repeated: the final DEFs are byte for byte those of the release
runs in ``release_1_5.rst``. The spare stage's own router report (``reports/spares_drc.rpt``) is
still read by no check; the gate now runs the router's check on the finished database instead.
