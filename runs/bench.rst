Bench, coverage and mutants before RTL freeze
=============================================

We ran the function checks of both sign-off configurations on the frozen RTL (commit 81600af),
first with the bench of the first landing and then with the bench of commit 6b4be39. Each run
was ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4``. All of
lock, design, bench, coverage and mutants pass at both levels. The bench's ten runs take 43 to
48 s together, over the command's guidance of 40 s, and that is listed as a miss below.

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

In scratch runs where the sets were stored before the first vector arrived, the first boundary
cost 32 empty slots, streamed or resident, at N = 32 and 128. The specification did not state
that case, and now does (interface specification, *Throughput*). The bench does not assert it.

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
   * - ``ssa_engine``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%, 18 of 20 before)
     - 584 s
   * - ``ssa_tile``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 220 s

The sequencer's parity reset, inverted (engine mutant 92), survived before and is now killed by
the ``throughput`` run, which sees four empty slots where two are allowed. The survivors below
have no effect at the ports under the interface specification, so no test can kill them. The
design was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sees it
   * - engine 27; tile 0, 93, 105, 109
     - a PE's zero-operand detect stuck off
     - a zero operand gives a zero product either way; only the operand registers' clocking,
       and so the power, changes
   * - engine 18
     - the tag delay line not reset
     - the line is flushed with empty slots after 39 of the 64 cycles of the specified reset, so
       only a reset shorter than the specification's minimum would show it
   * - engine 109
     - the loader's stall not masked by reset
     - it differs for one cycle as reset is entered, when the loader's reset takes priority, and
       the registers it freezes carry no valid bit then
   * - tile 96
     - the row's swap valid stuck at 1
     - the feeder sends a pass start only with a valid vector, and reset flushes the row pipes, so
       a start without valid never arrives

Run time
--------

.. list-table::
   :header-rows: 1

   * - run (s)
     - first bench
     - commit 6b4be39
   * - workload
     - 0.81
     - 0.89
   * - boundaries
     - 3.47
     - 3.87
   * - saturate
     - 27.27
     - 27.59
   * - framing
     - 1.26
     - 1.18
   * - drain
     - 0.72
     - 0.80
   * - stalls
     - 1.53
     - 1.53
   * - resets
     - 1.39
     - 1.03
   * - transfer
     - 3.97
     - 3.30
   * - config
     - 3.20
     - 2.17
   * - throughput
     -
     - 0.85
   * - total
     - 43.6
     - 43.2

Ring clock edges now fall on the core's falling edge, which the design sees in the same order,
and status reads share ring exchanges with configuration writes. That cut the simulator's
evaluations by 19% in the eight shorter runs and 8% over the bench, but the total hardly moved.
The saturate run dominates, and it cannot be shortened through the ports. A group's accumulator
starts at zero and nothing preloads it, a pass has at least 32 vectors, and a column sum is at
most 524,288 a pass, so reaching -2^31 takes 4,129 passes and 132,320 cycles at least (the run
takes 134,299). The simulator spends about 200 us a cycle whatever the engine does, and the bench
and model take 2.4% of that.

What failed or was not run:

- The bench's runs take 43 to 48 s together against the command's guidance of 40 s. The bench
  check passes, and gate simulation and mutants take that much longer.
- Gate simulation and power were not part of these runs. They ran in the whole sign-off runs
  (``runs/ssa_engine_signoff.rst``).
