Stream startup cost
===================

``make check-stored-sets`` failed on the release 1.0.1 build (commit 9b23b50). A resident set
written shortly before the first vector cost fewer empty slots at the first group boundary than
the 32 that the interface specification then stated for every stored set::

    stored_sets ERROR cycle 1668 (1183000 ps): resident, lead 0: 4 empty slots at the first group boundary, 32 to 32 allowed
    stored_sets ERROR cycle 11474 (8135000 ps): resident, lead 24: 28 empty slots at the first group boundary, 32 to 32 allowed
    stored_sets BENCH FAIL (7 errors)

Every result beat of that run matched the model.

Cause
-----

We derived the startup from the sequencer and loader RTL before comparing it with the run. A
pending configuration has the first pass of its first group scheduled at once, without a
vector. A streamed set is then sent into the array word by word as it arrives, so a stored
streamed set is already in place when the first vector comes, and the first pass does not
wait. The 32 slots fall at the first group boundary instead, because a later group's first pass
is scheduled only two cycles after one of its vectors is written, and its set then takes 32
cycles to load.

Resident sets are loaded only once all of them are stored. A first vector that follows the last
word closely waits for that load, and every cycle of the wait is a slot that the boundary no
longer loses. The old text described a stream under the configuration already in
effect, which waits for its first vector before it loads and so loses no slot at the boundary.

The derivation also showed two things that the old text did not say. The count is always even,
since band 0 issues a vector only in a cycle of its bank, and at an odd lead it depends on
whether the buffer writes the first vector a cycle late. A streamed set whose first word comes
with the first vector costs 2 slots, or 4 in that case, where the text allowed up to 2.

Decision and fix
----------------

The startup cost is a performance statement. A host relies on which configuration and set each
group uses, and the bench checks every result beat against the model. The design loses fewer
slots than was stated, so the specification was corrected and the frozen RTL left alone.

* The interface specification (*Throughput*) now gives the schedule's rules, the cost as
  32 slots less the first pass's wait for its set, and the count by lead and buffer bank for a
  new configuration with streamed or resident sets (commit eee4650). Under the configuration
  in effect no slot is lost.
* The bench (commit 4110d94) counts the lead ``d`` from the acceptance of the set's last word to
  that of the first vector. The old run's lead was ``d`` - 2. ``stored_sets`` now runs every lead
  from 0 to 32 in both modes, five streamed sets that arrive with the vectors, and three streams
  that resume without an update, and asserts the exact count at the first boundary and none
  later. The lead and the bank wait (``act_tready`` low two cycles after the first vector) are
  read at the ports. The ``throughput`` run's streams are held to exact counts as well.
* The self-test's bad input is the sequencer with the first group of a new configuration held
  until one of its vectors is buffered (``tests/cases/checks_b/stored_sets_schedule.patch``).
  Its results stay exact, but it loses no slot at the boundary.

Results
-------

``make check-stored-sets`` at commit 4110d94 passed in 1.2 s (58,827 cycles):

.. list-table::
   :header-rows: 1

   * - resident, lead ``d``
     - 9b23b50 measured
     - specified and measured at 4110d94
   * - 2, 6, 10, 14, 18, 22, 26
     - 4, 8, 12, 16, 20, 24, 28
     - 4, 8, 12, 16, 20, 24, 28
   * - every even lead from 0 to 30
     - only those above
     - ``d`` + 2
   * - every odd lead from 1 to 29
     - not run
     - ``d`` + 1 in 8 leads, ``d`` + 3 in 7 leads with a bank wait
   * - 30 to 32
     - 32 at 30 and 34
     - 32
   * - streamed, 0 to 32
     - 32
     - 32

::

    stored_sets resident, lead 3: 96 vectors over 100 cycles, 4 empty slots at the first group boundary, 4 expected (lead 3, bank wait 0)
    stored_sets resident, lead 5: 96 vectors over 104 cycles, 8 empty slots at the first group boundary, 8 expected (lead 5, bank wait 1)
    stored_sets streamed, first vector 0 cycles from the first word: 128 vectors over 130 cycles, 2 empty slots at the first group boundary, 2 expected (lead -31, bank wait 0)
    stored_sets streamed, resumed with stored sets: 96 vectors over 96 cycles, 0 empty slots at the first group boundary, 0 expected (no update)
    stored_sets odd leads with the first vector written at once 10, a cycle late 8
    stored_sets BENCH PASS
    bench_run stored_sets: PASS

``make check-selftest-b`` passed in 9.4 s, with this line for the check::

    check-stored-sets: failed on its bad input, as it must: stored_sets ERROR cycle 898 (637000 ps): streamed, lead 0: 0 empty slots at the first group boundary, 32 expected (lead 64, bank wait 1)

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage -j 4`` passed at both levels
on commit 4110d94 (70 s for the engine and 65 s for the tile, with 15.7 s and 14.6 s of
simulation). The ``throughput`` run lost 2 slots at N = 128 with a streamed set (lead -31, no
bank wait), as specified.

What was not run
----------------

* The sign-off command's mutant check and gate simulation were not run on this bench. The
  ``throughput`` run now asserts exact counts, so its mutant score can only rise, but it was
  not measured.
* ``make signoff`` was not repeated, so the release 1.0.1 record still shows this check failing.
* A stream whose update reaches the core after its sets, or which starts while a group is still
  running, is outside the specified table and was not swept.
