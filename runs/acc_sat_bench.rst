Release 1.1 bench: the saturation flag
======================================

Release 1.1 adds ``ACC_SAT``, status word bit 26, as specified in the interface specification
(*Saturation flag* and *Resets*). Its RTL change is the one of ``eco/release_1_1.patch`` at
commit 7ecdf8a, and its RTL hunks were kept byte for byte. The same patch now also carries the
reference model and the bench. Every run below was made on the patched copy that
``make eco-copy`` writes to ``build/release_1_1``.

Before
------

With the RTL change and the 1.0.2 bench and model, the sign-off bench failed in one run
(``signoff run signoff/ssa_engine_1_1.toml --only bench -j 4``)::

    FAIL  bench        13 of 14 items passed, 34 s
            fail run/test=saturate: BENCH FAIL (2 errors), after: ERROR cycle 1698 (1204000 ps):
            after update 02000340: status 04000431, expected 00000431 (RING_BUSY not compared)

The design set bit 26 after the saturated group, and the model, which had no such bit, expected
zero. No other run clamps, so no other run read the bit.

Model and bench
---------------

The model sets ``acc_sat`` in ``accumulate`` when an addition of a pass other than the first
leaves the INT32 range, and counts such entries apart for write-backs and pushes
(``clamped_written``, ``clamped_pushed``). Every status comparison of the bench therefore
includes bit 26, and bits 31 to 27 must read zero.

The ``saturate`` run is test (a). Its clamps are all written back, and the last three passes
bring the sums back into range. It now asserts from the model that no clamp was pushed and reads
the bit directly after the group. ``saturate_ports`` does the same through 4,140 passes.

The new run ``acc_sat`` (7,896 cycles) covers the rest. The first pass of each group runs alone,
the bench reads the status while it drains (bit still clear), and then preloads the entries that
the next pass reads.

.. list-table::
   :header-rows: 1

   * - test
     - what the run does
     - checked
   * - (c) limit
     - three passes land entries 0 to 15 exactly on 2^31 - 1 and 16 to 31 exactly on -2^31, on a
       write-back, then a pass of zero vectors pushes them at the limits, under 1 to 4 cycle
       stall bursts
     - the model counts at least 128 landings and no clamp, bit clear
   * - (b) last pass
     - two passes, the second clamps every entry by 8 at one limit
     - only pushes clamp, bit set
   * - (f) ring reset
     - ``ring_rst_n`` alone for 4 cycles with the bit set, twice
     - capture on edge 4 reads zero, edge 5 shows the whole status with the bit
   * - (e) core reset
     - ``rst_n`` alone for 64 cycles while clamped entries are pushed under random stalls
     - capture 4 ring cycles after ``rst_n`` rises reads the reset status, and so does a later
       one
   * - (g) lag
     - a clamp on entry 0 of the last pass with the drain held low, so the group cannot end
     - capture on the first edge 12 ring cycles after ``res_tvalid`` rose shows the bit
   * - (d) stall
     - a clamp on entry 2 only, with the drain held low from the start of the pass, so the entry
       is pushed on the last edge before the stall freezes the accumulator, then stall bursts
     - exactly one clamped entry, bit set
   * - (f) copy age
     - ``ring_rst_n`` held across a clamp of entry 0
     - capture on edge 9 shows the bit

Each test ends with a status read compared against the model. The ``acc_sat`` run takes no
hierarchical path into the design.

While writing the ring-reset text we read ``ring_shifter.v`` and ``ring_core_port.v``, and
checked the edges with a throwaway copy of the bench that printed the ring-side copy
(``u_shifter.status_q[25]``). That copy is not committed. It showed:

* the ring copy holds a new flag 4.5 to 5.9 ring cycles after the edge that set it, over twelve
  phases,
* after a 64-cycle core reset the ring copy kept the old flag in 5 of 12 phases, until 2.3 to
  3.1 ring cycles after ``rst_n`` rose,
* after ``ring_rst_n`` alone the first copy arrives 3.4 to 3.5 ring cycles after ``ring_rst_n``
  rises (edge 4), and a flag set during a 30-cycle ring reset, 18 ring cycles before its end,
  showed only on the copy of edge 8.

Bad designs
-----------

Each bad design is a patch on the patched copy in ``tests/cases/acc_sat/``. We applied each to
``build/release_1_1`` alone and ran the sign-off bench (``--only bench -j 4``), then restored the
copy with ``make eco-copy``. Each failed one run, on its own test::

    write_back_missed  fail run/test=saturate: ERROR cycle 1289: after the saturated group: status 00000421, expected 04000421
    push_missed        fail run/test=acc_sat: ERROR cycle 2156: clamp on the last pass: status 00000822, expected 04000822
    limit_counted      fail run/test=acc_sat: ERROR cycle 1176: sums on the limits: status 04000421, expected 00000421
    stall_retimed      fail run/test=acc_sat: ERROR cycle 6550: clamp at a stall: status 00000421, expected 04000421
    reset_missed       fail run/test=acc_sat: ERROR cycle 4032: after rst_n alone: status 04000000, expected 00000000
    ring_reset_clears  fail run/test=acc_sat: ERROR cycle 2742: capture on edge 5 after ring_rst_n alone: status 00000822, expected 04000822
    group_lag          fail run/test=acc_sat: ERROR cycle 4984: capture 12 ring cycles after a clamped push: status 00000021, ACC_SAT 0, expected 1

``reset_missed`` passes the capture 4 ring cycles after the reset, because the first copy after
a core reset carries the reset status word whatever the flag holds. Only the later read catches
it.

``not_sticky.patch`` is the sign-off fault of ``signoff/ssa_engine_1_1.toml``. The fault check
(``--only faults -j 4``, 104 s) passed::

    pass not_sticky caught by bench:run/test=saturate: BENCH FAIL (4 errors), after: ERROR cycle 1289 (914000 ps):
    after the saturated group: status 00000421, expected 04000421 (RING_BUSY not compared)

The ``acc_sat`` run fails on it as well, at the capture 12 ring cycles after the clamped push.

After
-----

``signoff run signoff/ssa_engine_1_1.toml --only bench -j 4`` passed 15 of 15 items in 40 s. The
project's bench checks in the copy (``make -C build/release_1_1 RELEASE=1.1 check-saturate-ports
check-stored-sets``) passed. ``check-saturate-ports`` on a second copy with ``not_sticky.patch``
failed after the saturated group, as it must. Both patches of ``tests/cases/checks_b`` still apply
to the copy's sequencer, and ``check-stored-sets`` fails on each for the reason that the self-test
expects (empty slots at the first group boundary, and the bank wait).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off bench items
     - 13 of 14 passed
     - 15 of 15 passed
   * - bench runs
     - 10
     - 11
   * - run time, every run one after another on one core
     - 15.5 s
     - 16.1 s
   * - ``acc_sat`` run
     -
     - 1.5 s, 7,896 cycles
   * - ``saturate`` run
     - 2,381 cycles
     - 2,691 cycles
   * - coverage, lines and branches
     - 465 of 465, 236 of 236 (release 1.0.2)
     - 470 of 470, 239 of 239
   * - mutants, all
     - 28 of 30 (release 1.0.2)
     - 28 of 30
   * - mutants, control
     - 19 of 20 (release 1.0.2)
     - 19 of 20

The run times come from the simulator's own CPU time for each run of the two sign-off builds,
taken one after the other on the same machine while another job used part of it, so they are
good to about 10%. The sign-off report gave ``rtl_simulation_s`` 17.3 before and 17.8 after.

The mutation run (``--only mutants -j 4``, 520 s) left the survivors of release 1.0.2, engine 18,
27 and 109 (``bench.rst``). None of the 50 drawn mutants lies in the flag's own
logic (``acc_sat_q``, status bit 26 or the held bit 25 on either side of the ring).

Not checked
-----------

* A stalled cycle sets nothing, and the entry counts once. At the ports this differs from
  setting the flag while the entry waits only by a few ``clk`` cycles, which no capture resolves,
  so only the loss of an entry at the stall's edge is tested.
* The 12-cycle rule is checked from one clamp, at one phase. The probe above gave the spread.
* No netlist was simulated with the new bench (``gatesim`` not run), and the faults,
  coverage (``--only coverage -j 4``, 45 s) and mutants were run once each.
