Setup and hold tables from the timer
====================================

Release 1.0.1 left the hand-off check failing at the tile: its ``psum_in`` hold arcs were up to
7.3 ps optimistic against flat timing at SS (6.9 at TT, 6.6 at FF), over the 2 ps bound. The
self-test's case tile also read its falling setup arcs 2.1 ps over flat timing, with no cause
found. Both came from the layout tool's model writer, and the views stage now times every setup
and hold table again with the timer. We rebuilt both levels at 8 threads on commit f5167a7 and
ran the check by hand, then ``make signoff`` on a clean checkout (figures below).

Cause
-----

For the tile's ``psum_in[78]`` (rising, SS, 20 ps at the port and the clock), the timer reads
61.3 ps of hold whatever the other inputs' transitions are (0, 20 or 320 ps), and the writer's
table gives 54.1 ps. The worst paths run through full adders' ``CON`` to ``SN`` arcs. With those
arcs disabled, writer and timer both read 52.3 ps (release 1.0.1 record), so the writer takes the
arcs but times them later than the timer does. No option of the writer changes it.

The case tile's ``act_in[0]`` runs through an ``AND2x2`` with ``stall`` into a register. We timed
it in the layout tool over a row of the table and compared with the writer's row:

.. list-table::
   :header-rows: 1

   * - setup of ``act_in[0]``, clock at 20 ps
     - data 0 ps
     - 20 ps
     - 80 ps
   * - writer, rise / fall
     - 4.38 / -5.11
     - 8.01 / 1.06
     - 14.43 / 16.35
   * - timer, every input at the data transition
     - 3.34 / -7.42
     - 7.00 / -1.22
     - 13.66 / 14.70

The offset stays the same along the clock axis (1.01 rise and 2.28 fall on every row), and holds
only behind the ``AND`` gate: ``wgt_in[0]``, which goes straight into its register, matches the
writer to 0.01 ps. With ``stall`` alone at 320 ps and ``act_in[0]`` at 20 ps, the timer gives
8.01 and 1.06 ps, the writer's figures exactly. The writer times each input with every other
input at the grid's largest transition. The timer carries the worst slew at the gate's output
(25.6 ps rising and 25.1 falling at the register, instead of 16.1 and 13.7), and the register's setup is looked up at that slew. Hold
takes the least slew and matched.

Fix
---

The views stage (``flow/lib/tables.tcl``, ``flow/lib/constraint_tables.py``) now reads the grid
of every setup and hold table that the writer produced, and times each point with the layout
tool's timer: the clock port at the row's transition, every data input at the column's, input
delay 0 on the compared ports, no uncertainty and the SDC's derates, in the views stage's own
session (joint inputs off, one corner). Setup is the period less the port's worst setup slack,
hold its worst hold slack negated, as the check reads them. The figures replace the writer's
values, and a point where the timer has no path stops the stage. Delay arcs, pin capacitances
and ``minimum_period`` stay the writer's. The case tile's view is made the same way, and the
self-test now runs the check on it first, which must pass.

The whole views stage, the new step included, took 10 s for the tile's three corners (487
inputs, 64 points each) and under half a minute a corner at the engine (1,202 inputs).

Results
-------

``make check-handoff-all`` on the rebuild of f5167a7, worst differences (Liberty less flat
timing, positive pessimistic):

.. list-table::
   :header-rows: 1

   * - level and corner
     - release 1.0.1
     - f5167a7
   * - ``ssa_tile`` SS
     - -7.3 (``psum_in[78]`` hold), fail
     - +0.7 (``act_in[67]`` setup), pass
   * - ``ssa_tile`` TT
     - -6.9 (``psum_in[78]`` hold), fail
     - +0.6 (``act_in[67]`` setup), pass
   * - ``ssa_tile`` FF
     - -6.6 (``psum_in[81]`` hold), fail
     - +0.7 (``act_in[67]`` setup), pass
   * - ``ssa_engine`` SS
     - +1.4 (``scan_out[16]`` clock-to-output), pass
     - +1.7 (``act_tdata[412]`` setup), pass
   * - ``ssa_engine`` TT
     - +1.2, pass
     - +1.7 (``act_tdata[225]`` setup), pass
   * - ``ssa_engine`` FF
     - +1.1, pass
     - +1.7 (``act_tdata[412]`` setup), pass
   * - case tile of the self-test, SS
     - +2.1 (``act_in[0]`` setup fall)
     - -0.5 (``act_out[0]`` clock-to-output)

At the tile, the new tables differ from the writer's by up to +7.33 ps on ``psum_in`` hold and
within 1 ps on every setup table. The tile's layout did not change (same netlist and SPEF as
release 1.0.1). The check also passed at the tile's SS corner with 30 and 60 ps at every input,
off the grid (``HANDOFF_TRANSITION``), with +0.6 ps at worst both times.

The engine read the new tile views, so its layout changed (46,404 synthesized cells against
46,416). On that build, ``make check-flat-timing`` passed::

    flat_timing SS: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 19.4 ps
    flat_timing FF: setup WNS 152.4 ps, TNS 0.0 ps, hold WNS 6.8 ps
    flat_timing FF: group stall hold slack 12.1 ps over 11837 endpoints
    flat_timing FF: group broadcast hold slack 11.3 ps over 4480 endpoints

The whole engine's flat hold at FF is now +6.8 ps, against 0.0 ps in release 1.0.1.

What was not checked
--------------------

- All inputs take the same transition at each point. An integrator whose ports see very
  different slews reads setup off by the slew effect above (2.3 ps on the case tile, within
  1 ps on the tile's own setup tables, which changed that little).
- The tables are timed by the layout tool's timer, with joint inputs off. It agreed with the
  sign-off timer within 0.7 ps on every arc of the tile and within 1.7 ps at the engine, but the
  two are different programs.
- Load tables of outputs, pulse widths and clock tree arcs are the writer's, as before.
