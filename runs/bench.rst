Bench, coverage and mutants
===========================

We ran the function checks of both sign-off configurations on the frozen RTL (commit 81600af),
first with the bench of the first landing and then with the bench of commit 6b4be39. Each run
was ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4``. All of
lock, design, bench, coverage and mutants passed at both levels, but the bench's ten runs took
43 to 48 s together, over the command's guidance of 40 s.

The bench of commit c5da56a reaches saturation through an accumulator preload and asserts the
startup cost of a stream whose sets are stored first. Its ten runs take 18.9 s at the engine and
15.9 s at the tile, and the same checks pass at both levels.

Throughput
----------

The workload run streams a new set for every pass at N = 32. A new run, ``throughput``, measures
N = 128 with a streamed set for every pass and with two resident sets, from the stream's first
result to its last, and fails if the first group boundary costs more than the two empty slots
that the interface specification allows or a later boundary costs any.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - least allowed
   * - ``bench_macs_per_cycle`` (workload, N = 32)
     - 384
     - 384
   * - ``bench_macs_per_cycle_n128_streamed``
     - 383.00 (two slots lost once)
     - 383.00
   * - ``bench_macs_per_cycle_n128_resident``
     - 384.00
     - 383.14

Since commit c5da56a the throughput run also writes every set of a stream into the store
before its first vector, and asserts that the first group boundary then costs exactly 32 empty
slots, as the interface specification states (*Throughput*). Streamed sets stored 8 cycles
ahead and resident sets stored 64 cycles ahead cost 32 at N = 128 and at N = 32.

A resident set stored closer to the stream costs less. The ``stored_sets`` run offers the first
vector 0 to 32 cycles after the last word of the sets was taken, in both modes at N = 32, and
asserts 32 at every lead. Its figures, from ``make check-stored-sets`` at commit c5da56a:

.. list-table::
   :header-rows: 1

   * - lead (cycles)
     - streamed
     - resident
   * - 0
     - 32
     - 4
   * - 4, 8, 12, 16, 20, 24
     - 32
     - 8, 12, 16, 20, 24, 28
   * - 28, 32
     - 32
     - 32

So the design does not meet the specification's statement for resident sets stored fewer than
28 cycles ahead, which cost the lead plus 4 slots. The RTL is frozen, and the specification was
not changed here. The run fails, so it stays out of the sign-off bench, whose mutant check needs
every run to pass. It runs in ``make signoff`` as ``check-stored-sets`` and is listed in
``signoff/pending``.

The specification was later corrected to the design's schedule, and the run now asserts the
exact count at every lead and passes (``stored_sets.rst``).

Saturation
----------

The saturate run used to reach the limits through the ports, which takes 4,129 passes and 28 s.
It now preloads the accumulator. The first pass of a group adds to zero without reading the
SRAMs, so a preload only counts between two passes of a group. The run sends the first of seven
passes at N = 32 with the full-scale set, in which columns 0 to 3 add +524,288 a pass and
columns 4 to 7 add -520,192, waits 400 cycles for that pass to be written back, and then writes
entries 0 to 31 of all six accumulator SRAMs. The words go through a package of the bench
(``tb/ssa_backdoor_pkg.sv``) that the SRAM model (``sim/fakeregfile_128x64.v``) reads on its
next write clock, and the reference model is given the same values (``preload``). Because no
hierarchical path is used, the preload works in the RTL and in a netlist, where the SRAM
instances have other names.

SRAM ``j`` holds columns ``2j`` and ``2j+1`` of an entry, and every SRAM takes the same word, so
the even columns of an entry share one value and the odd columns another. With ``d`` = (``v``
mod 16) - 8 for entry ``v``:

.. list-table::
   :header-rows: 1

   * - entries
     - even columns
     - odd columns
     - after the second pass, in columns 0 to 7
   * - 0 to 15
     - 2^31 - 1 - 524,288 + ``d``
     - 2^31 - 1 - 524,288 - ``d``
     - ``d`` above and ``d`` below 2^31 - 1 in columns 0 to 3
   * - 16 to 31
     - -2^31 + 520,192 + ``d``
     - -2^31 + 520,192 - ``d``
     - ``d`` above and ``d`` below -2^31 in columns 4 to 7

Every such column is clamped, lands exactly on the limit or stops up to 8 short of it, and is
then clamped again in the next two passes. The last three passes turn the sign of channel 0, so
a clamp after every addition, which is all that the specification states (*Function*), leaves
those columns three passes off the limit. Columns 8 to 11 add random sums to the same preloads.
The run fails if the model saw no clamp at either limit or no exact landing. At commit c5da56a
it reports 158 additions clamped high, 158 clamped low and 8 exactly on a limit, in 2,381
cycles.

We also ran it with a copy of the SRAM model that drops the preload write, and it failed at the
first result, and in the simulator on the final netlists of the release build, where it passed.
Neither run is committed.

The port-level run is kept as ``saturate_ports``. It is not in the sign-off bench, and
``make check-saturate-ports`` runs it on the RTL in ``make signoff`` (134,299 cycles, 2.5 s in
the simulator, ``BENCH PASS``). ``make check-selftest-b`` runs both new checks on the reset
check's engine stand-in, and both fail there with ``BENCH FAIL``, as they must.

Coverage
--------

Lines and branches are covered in full at both levels: 465 of 465 lines and 236 of 236 branches
at the engine, 17 of 17 and 8 of 8 in the tile. No test was added for coverage. It took 130 s
inside these runs and now runs in CI with the other function checks.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all mutants
     - control logic
     - run time
   * - ``ssa_engine``, commit 6b4be39
     - 28 of 30 (93.3%)
     - 19 of 20 (95%, 18 of 20 before)
     - 584 s
   * - ``ssa_tile``, commit 6b4be39
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 220 s
   * - ``ssa_engine``, commit c5da56a, ``build/so_mutants``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 579 s
   * - ``ssa_tile``, commit c5da56a, ``build/so_mutants_tile``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 199 s
   * - ``ssa_engine``, commit 3bd0487, ``build/so_mut92``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 572 s

At commit c5da56a the same mutants survive as before, and the short saturate run now catches
most of the others first (38 at the engine, 41 in the tile). The mutant check hardly got faster,
because each mutant stops at the first run that fails and the old saturate run was seldom
reached.

We ran both levels again, with ``-j 3``, after the project checks and proofs below were added
(commit 6e2508d, out folders ``build/so_mut_engine_final`` and ``build/so_mut_tile_final``).
The bench and the sign-off configurations were not changed, and the counts are the same: 28 of
30 and 19 of 20 at the engine in 792 s, 29 of 30 and 16 of 20 at the tile in 334 s. The bench's
runs took 47 s and 45 s there, because proofs were running beside them.

The sequencer's parity reset, inverted (engine mutant 92), is killed by the ``throughput`` run.
It survived once more after the startup cost was corrected, as described under *Read-bank
phase* below. Eight mutants still survive. None of them changes a port under the interface specification, and the design was not
changed for any of them. Each now has a project check or a proof target, described below, and
each is answered by it.

Read-bank phase
~~~~~~~~~~~~~~~

Mutant 92 resets ``parity_q`` to 1 in the sequencer's band 0 slot block, so the bands read bank
1 in the first cycle after a core reset and every later cycle has the other bank than in the
design. The writer and band 0 both follow ``read_bank``, so results stay exact. Only the bank
wait ``b`` of a stream's first vector changes, and with it the startup cost.

The ``throughput`` run first killed it because the specification allowed 2 empty slots for a
streamed set arriving with the vectors. Since the startup cost was corrected
(``stored_sets.rst``), 4 slots are allowed when ``b`` is 1, and the bench read ``b`` from
``act_tready`` and accepted either value. The sign-off mutation run then reported::

  survivor 92 (control): rtl/ssa_sequencer.v:199: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_sequencer.parity_q

We applied the change to a copy of the sequencer in the build folder and ran the bench of
56c5c73 on it in the simulator. The design's first stream costs 2 slots there, and the mutant's
costs 4, both accepted::

  macs_per_cycle_n128_streamed: 768 vectors over 770 cycles, 2 empty slots at the first group boundary, 2 expected (lead -31, bank wait 0)
  macs_per_cycle_n128_streamed: 768 vectors over 772 cycles, 4 empty slots at the first group boundary, 4 expected (lead -31, bank wait 1)

The phase is fixed in the RTL. ``parity_q`` is reset to 0 and toggles only while the
sequencer's stall copy is low, the buffer writer avoids the bank that ``read_bank`` names unless
the engine is stalled, and the write pointer starts at 0 and alternates banks. A stall needs a
result kept in the result FIFO, which happens only while ``res_tvalid`` is high and
``res_tready`` is low. The interface specification (*Throughput*) now states this as a rule. For
a first vector that is vector ``m`` since the reset and is accepted in cycle ``a`` of it, before
any result has waited at the port, ``b`` is 1 exactly when ``a`` + ``m`` is odd.

The bench notes the edge that ends each core reset, counts the vectors since then and records
whether a result has waited. ``measure_stream`` predicts ``b`` from these, fails when the wait
seen at ``act_tready`` differs, and takes the expected startup cost from the prediction. It also
fails when no prediction can be made, because streams are measured only with the drain at full
rate. Every earlier stream start had an even ``m``, so ``stored_sets`` now adds a streamed start
of three groups of 33 vectors and four resident starts at leads 1, 3, 5 and 7 whose first vector
is in bank 1. Their ``b`` was 1 at lead 3 and 0 at the others, as predicted. The mutant now
fails at its first stream::

  ERROR cycle 1475 (1046000 ps): macs_per_cycle_n128_streamed: first vector 0 since the reset, taken in cycle 562 after it, waited 1 cycle for its bank, 0 expected

.. list-table::
   :header-rows: 1

   * - run (simulator, RTL)
     - design, bench of 56c5c73
     - mutant 92, bench of 56c5c73
     - design, bench of 3bd0487
     - mutant 92, bench of 3bd0487
   * - ``throughput``
     - pass
     - pass
     - pass, 1.1 s
     - fail, 7 errors, 0.9 s
   * - ``stored_sets``
     - pass
     - pass
     - pass, 1.7 s
     - fail, 12 errors, 1.0 s

The other ten runs of the bench, ``saturate_ports`` included, pass on the design with the new
bench (0.7 to 2.3 s each). ``make check-selftest-b`` now also runs ``check-stored-sets`` on the
mutant as a committed patch (``tests/cases/checks_b/read_bank_phase.patch``), and the check fails
there on the bank wait, as it must (11.5 s for the whole self-test).

The sign-off mutation run at the engine (``signoff run signoff/ssa_engine.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_mut92``, 574 s) passed every step. It
caught 28 of 30 mutants and 19 of 20 in control logic, with mutant 92 caught by ``test=throughput``.
The survivors are engine 18, 27 and 109, which are answered below. The tile's bench
(``--only lock,design,bench --out build/so_tile92``) passed in 40 s.

Two parts of the rule are not asserted. The bench makes no prediction once a result has waited,
because the stall that may follow cannot be seen exactly at the ports, so the bank kept through
a stalled cycle is checked only through the results of the ``stalls`` run. Every measured stream
follows the power-up reset, so the phase after a later core reset is stated but not measured.
No netlist was simulated with the new bench.

Surviving mutants
-----------------

The sign-off count stays as above, because neither kind of answer enters it. The sign-off design
check refuses a bench that reaches inside the design (``bench/inside``, seen with the PE check
below bound into the bench), and the mutant runs flatten the RTL into one module, so a check
bound to ``ssa_pe`` would have no target there. The project's proofs are not read by the sign-off
command.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - result
   * - engine 27; tile 0, 93, 105, 109
     - a PE's zero-operand detect stuck off
     - ``make check-pe-operands``
     - each caught by the hold check (``make check-pe-operands-selftest``)
   * - tile 96
     - the row's swap taken on start alone
     - ``make check-mutant-proofs``
     - equivalent: no start reaches a row without valid after the power-up reset
   * - engine 18
     - the tag delay line not reset
     - ``make check-reset-proof-18``
     - equivalent under the specified reset, by an induction of two cycles
   * - engine 109
     - the loader's stall not masked by reset
     - ``make check-reset-proof-109``
     - equivalent under the specified reset, by an induction of eight cycles

Zero-operand hold
~~~~~~~~~~~~~~~~~

The plan's operand stage holds both operand registers when the weight or the selected activation
is zero. ``tb/ssa_pe_checks.sv`` binds a check into every ``ssa_pe``. It takes the zero condition
from the active weight (``active_q``) and the row's activations, not from the PE's own flag, and
fails when ``opa_q`` or ``opw_q`` changes across a rising edge that follows a zero operand with
``scan_en`` low. ``make check-pe-operands`` runs the bench's ``workload`` run in the simulator
with the check added. It passes only if the bench passes and every one of the 384 PEs held its
operands at least once. It runs in CI and in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make check-pe-operands``
     - pass, 558,002 holds checked in 384 PEs, 1.2 s
   * - ``make check-pe-operands-selftest``
     - pass: engine 27 and tile 0, 93, 105 and 109, each rebuilt in its own PE instance by
       ``checks/pe_mutant.py``, fail on the hold

The check runs on the RTL only. It is not part of the sign-off bench, so the sign-off gate
simulation does not run it. The tile's netlists are flat (one module, registers named
``gen_row[0].gen_col[0].u_pe.opa_q[0]`` and so on), so a bound check has no target there: the
compiled bench ignores such a bind without a word and the simulator only warns, and the check
would count no PEs and fail. It was not run on any netlist.

Pass start and valid
~~~~~~~~~~~~~~~~~~~~

Tile mutant 96 takes row 6's swap from the start bit alone, where the design takes start and
valid. ``checks/proofs/row_start_valid.sv`` proves that from the first cycle after the power-up
reset of 64 cycles, every row that leaves a feeder band carries its start bit only with its
valid bit, for any slot inputs, stall requests and later resets. The band's reset and stall are
registered as the engine registers them, with the stall masked by the registered reset, and the
SRAM read data is free. Where start implies valid, start alone and start with valid are the same
signal, so the mutant cannot differ from the design after the power-up reset. The west tiles take
these rows directly, and the east tiles take a registered copy of them.

- The proof closed in 2 s, and its cover (a start on row 7 after the power-up reset) was reached
  at step 75.
- The bad input, a band patched to pass the start without valid
  (``checks/proofs/start_unqualified.patch``), fails the assertion
  (``make check-mutant-proofs-selftest``).
- What was proved is the invariant. No miter of the two tiles was run, and the step from the
  invariant to the mutant is the argument above.

Reset proofs
~~~~~~~~~~~~

Engine mutants 18 and 109 differ from the design only while a core reset is asserted. A
harness written by ``checks/proofs/reset_miter.py`` runs the mutant (the design with a committed
patch, ``checks/proofs/engine_18.patch`` or ``engine_109.patch``) beside the design from a
start of zeros, as the sign-off mutant check's own proofs do. A stretcher drives ``rst_n`` low
for at least 64 cycles at power-up and at every later reset. The units that a proof does not
need are cut at their pins (for 18 the tiles, ring, feeder, loader and register files, for 109
the tiles, ring, feeder, tag line, accumulator and weight SRAMs). Their outputs are shared
inputs, and their inputs are compared in every cycle. For mutant 18 the accumulator's register files are compared on their writes, and
their read data is shared where both sides read one address on the edge before and free on each
side otherwise, since the macro's output is unknown after an edge without a read. For mutant 109
the top tiles' weight inputs are compared with their data bits only while the word's valid bit
is high, because a tile takes a field into a shadow register only from a valid word.

Every register of both sides is exposed to the harness. Outside a window that starts with each
reset, the two sides' registers must be equal as well as their outputs, which lets an induction
of a few cycles close over a reset. Within the window a register may differ unless a rule below
says otherwise. The harness also asserts how its own reset counters move together (the
stretcher's count and the age of the reset), so that an induction cannot start from a reset that
ends before the window closes.

- Mutant 109 is proved equivalent. Its registers agree again by the fifth cycle of a reset, so
  the window is 6 cycles and the induction 8. The accumulator is cut, and its space flag
  (``stall_next``) is taken as low from the second cycle of a reset. ``space_low_reset``, run by
  ``make check-mutant-proofs``, proves that of the result FIFO that drives it. The proof closed in
  160 s (base case and induction).
- Mutant 18 is proved equivalent, by an induction of two cycles that closed in 367 s. Only the
  tag line may differ within the window of 48 cycles, and it is compared stage by stage as zeros
  fill it (stage ``j`` from cycle ``j + 3`` of a reset). The accumulator's stage registers,
  ``read_q`` and the stage 3 total are compared only while the valid bit that they travel with is
  high, because the phantom slots that the line carries into the accumulator during a reset load
  them. Every other register is compared in every cycle. The harness also asserts, on both sides,
  that a valid stage 1 slot that is not a group's first pass has its read pending or caught
  (``read_pending_q`` or ``catch_full_q``).

The proof of mutant 18 took six runs. The first three are those recorded before, on the rules
of the first row (the third on 98260df, and again on 9fc9af2). The last three ran on the rules
above, as committed in 4355de7 (the three-cycle and PDR runs on an earlier form of its counter
rule that gives the same condition for this window).

.. list-table::
   :header-rows: 1

   * - rules
     - search
     - run time
     - answer
   * - window of 48 cycles for every register, line and valid rules as above
     - induction, 4 cycles
     - stopped at 20 min
     - none
   * - the plain comparison
     - PDR
     - stopped at 47 min (frame 133)
     - none
   * - as the first row
     - induction, 4 cycles
     - 21 min (19.4 min on 9fc9af2)
     - the step fails from an unreached state
   * - the rules above
     - induction, 3 cycles
     - 8.0 min
     - pass
   * - the rules above
     - induction, 2 cycles
     - 6.1 min
     - pass
   * - the rules above
     - PDR
     - 25.7 min
     - pass

The failed step of the third row starts in the third cycle of a reset with the stretcher's count
at 3, so that the reset ends after six cycles, which the stretcher never does. Once it has ended
every register is compared, while the line still holds old slots, and ``catch_q`` and the result
FIFO's entries, which no reset loads, were free within the window. Three changes followed:

- The harness asserts that the stretcher's count and the reset's age add up to 64 until the
  window closes, and that the count is 0 or 64 outside a reset.
- Only the line may differ within the window (``--window-scope flushed``). From the second cycle
  of a reset the sides differ only in the line and in the registers that the valid rule covers.
- The stage 1 invariant above. A stall can hold a valid slot in stage 1 for as many cycles as the
  induction has, so without it the step starts from a held slot with no read behind it and
  ``read_q`` is used without being reloaded. We checked this by running the two-cycle induction
  without the invariant: its step failed on ``read_q`` after 288 s, from a stalled stage 1 slot
  with neither ``read_pending_q`` nor ``catch_full_q`` set.

A power-up from register values other than zeros was not checked. The change to the harness also adds the counter
assertions to the proof of mutant 109, which still closes (132 s on 7dcbf92).

.. list-table::
   :header-rows: 1

   * - make target
     - result
   * - ``check-reset-proof-109``
     - pass, 160 s (146 s when run again through make, 132 s on 7dcbf92)
   * - ``check-reset-proof-18``
     - pass, 369 s on 4355de7
   * - ``check-reset-proofs-selftest``
     - pass on 7dcbf92: mutant 18 with resets of 16 cycles differs at ``res_tvalid`` (PDR,
       192 s), and a loader that never stalls differs in ``stall_q_loader`` after a reset
       (PDR, 27 s)

The reset proofs take minutes, so they stay out of CI, and ``make signoff`` runs both. The two
invariant proofs and the PE check run in CI and in ``make signoff``.

Run time
--------

.. list-table::
   :header-rows: 1

   * - run (s)
     - first bench
     - commit 6b4be39
     - commit c5da56a, ``build/so_bench``
     - commit c5da56a, tile, ``build/so_bench_tile``
   * - workload
     - 0.81
     - 0.89
     - 0.91
     - 0.86
   * - boundaries
     - 3.47
     - 3.87
     - 4.52
     - 3.33
   * - saturate
     - 27.27
     - 27.59
     - 0.52
     - 0.46
   * - framing
     - 1.26
     - 1.18
     - 1.21
     - 1.09
   * - drain
     - 0.72
     - 0.80
     - 0.87
     - 0.85
   * - stalls
     - 1.53
     - 1.53
     - 1.80
     - 1.21
   * - resets
     - 1.39
     - 1.03
     - 0.97
     - 0.87
   * - transfer
     - 3.97
     - 3.30
     - 3.93
     - 3.30
   * - config
     - 3.20
     - 2.17
     - 2.61
     - 2.35
   * - throughput
     -
     - 0.85
     - 1.61
     - 1.60
   * - total
     - 43.6
     - 43.2
     - 18.9
     - 15.9

The last two columns are from ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage -j 4`` with the out folder named, and the times are the simulator's
wall time of each run. Other jobs shared the machine, so a run's time moves by up to 30% from
one measurement to the next (an earlier engine run of the same sources gave 17.7 s). The total
is now well under the command's guidance of 40 s. The throughput run grew by 0.8 s with its four
stored-set cases, which need a configuration update each.

Before the preload, the saturate run dominated and could not be shortened through the ports. A
group's accumulator starts at zero, a pass has at least 32 vectors, and a column sum is at most
524,288 a pass, so reaching -2^31 takes 4,129 passes and 132,320 cycles at least. Ring clock
edges had already been moved onto the core's falling edge, which the design sees in the same
order, and status reads share ring exchanges with configuration writes. That cut the
simulator's evaluations by 19% in the eight shorter runs but hardly moved the total.

What failed or was not run:

- ``check-stored-sets`` failed on resident sets stored fewer than 28 cycles ahead (see
  Throughput). It passes since the specification was corrected (``stored_sets.rst``).
- The sign-off command's gate simulation was not run on these sources here, since it needs a
  full build. It passed at both levels on a build with the preload (20 of 20 items each,
  ``runs/handoff_views.rst``) and in the release run (``runs/release_1_0_1.rst``).
