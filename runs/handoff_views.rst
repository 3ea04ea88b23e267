Hand-off views against sign-off
===============================

The hand-off check failed at the engine's slow view (``act_tdata[47]`` setup, +12.6 ps over a
bound of +12 ps). We rebuilt both levels from commit e8d8af9 (``make LEVEL=ssa_tile
THREADS=4 handoff``, then the engine), read the two timers' paths side by side on the same
netlist, SPEF and SDC, and changed the views stage and the check.

Cause
-----

We ran the check's flat session in the layout tool's timer as well as in OpenSTA, on the tile's
release netlist and slow SPEF. Slews at the ports, clock arrivals, derates, libraries and
parasitics were the same, and every arc agreed within 0.7 ps but the ``psum_in`` setup arcs (up
to +5.8 ps) and hold arcs (up to +17.3 ps). ``report_dcalc`` named the difference::

    CON v -> SN ^ ...
    Inputs that switch together: delay 4.778, slew 0.815

The layout tool times two inputs of one gate that carry the same signal as switching together.
OpenSTA, which sign-off runs, times each input alone. With that turned off, the two timers agreed
within 0.7 ps on all 1,946 arcs of the tile, and the views written from the layout tool agreed
with OpenSTA within 1.0 ps on every setup arc.

A view written by OpenSTA's own writer had been 26 ps optimistic on ``psum_in`` setup. Timed
flat with the derates taken out of the SDC, OpenSTA matched that view within 2 ps on every input,
so its writer puts no derate into the setup checks (5% of the data and clock paths, about 26 ps
there) and puts it into the delay arcs instead, where the integrator's derate then counts twice.

Comparing hold arcs, the TT view and ``minimum_period`` for the first time showed three more
faults:

- The engine's TT session read no tile or SRAM Liberty (``cell '*/fakeram7_256x256' not found``),
  because the macro views were listed for the flow's corners only. Its view lacked the 32 scan
  arcs through the tiles.
- The engine's ``minimum_period`` of ``clk`` was 671.4 ps at SS, where flat timing reads 692.8 ps
  inside a tile. The writer leaves out the paths inside hardened blocks.
- The tile's ``psum_in`` hold arcs are up to 7.3 ps optimistic, with or without joint inputs (see
  below).

Fix
---

- The views stage calls a hook that times each input of a gate alone.
- The engine lists its macro views for SS, TT and FF.
- The views stage raises each clock port's ``minimum_period`` to the largest figure of the hardened
  blocks that the clock reaches (``clk 671.36493 to 692.86359`` at SS, ``482.23169 to 502.00916``
  at TT).
- The check compares setup, hold, late and early clock-to-output and ``minimum_period`` at SS, TT
  and FF, within 2 ps at the tile and 4 ps at the engine (derived in the integration notes). Its
  flat session reads the parasitics again after setting its own loads, because OpenSTA timed a
  load that was set after its first update wrongly (outputs read up to 4.6 ps low).

Results
-------

Differences are the Liberty less flat timing, positive pessimistic, worst of each kind. The tile's
figures are from the check on the rebuilt views, the engine's from its slow view before the last
two fixes.

.. list-table::
   :header-rows: 1

   * - arcs
     - release 1.0
     - after
   * - tile SS setup
     - +5.8 (``psum_in[57]``)
     - +1.0 (``psum_in[20]``)
   * - tile SS hold
     - -7.3 to +17.3 (``psum_in``)
     - -7.3 (``psum_in[78]``) to +0.1
   * - tile SS clock-to-output, late and early
     - not compared (early)
     - -0.0 to +0.5
   * - tile TT and FF hold
     - not compared
     - -6.9 and -6.6 (``psum_in``)
   * - tile TT and FF setup
     - not compared (TT)
     - +0.6 and +0.5
   * - tile SS ``minimum_period``
     - 695.1 against 692.8 flat
     - 692.9 against 692.8 flat
   * - engine SS setup and hold
     - +12.6 (``act_tdata[47]`` setup)
     - -0.4 to +0.5
   * - engine SS clock-to-output
     - within +12
     - -0.2 to +1.4 (``scan_out[16]``)
   * - engine SS ``minimum_period`` of ``clk``
     - not compared
     - 671.4 against 692.8 flat, then raised to 692.9

The engine's sign-off on the rebuilt tile views (``signoff run signoff/ssa_engine.toml --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out
build/so_engine_timing``) passed ``slack`` with these worst slacks, in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, release 1.0
     - setup, after
     - hold, release 1.0
     - hold, after
   * - ``func`` SS
     - +31.4
     - +38.2
     - +17.8
     - +15.5
   * - ``func`` FF
     - +158.1
     - +161.3
     - +4.2
     - +5.0
   * - ``shift`` SS
     - +524.8
     - +557.3
     - +17.8
     - +15.5
   * - ``shift`` FF
     - +609.2
     - +630.2
     - +4.2
     - +5.0

``make check-flat-timing`` on the rebuilt netlists and SPEF passed at both corners::

    flat_timing SS: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 5.1 ps
    flat_timing FF: setup WNS 165.9 ps, TNS 0.0 ps, hold WNS 0.0 ps
    flat_timing FF: group stall hold slack 11.4 ps over 11837 endpoints

The whole engine's flat hold at FF is 0.0 ps, against 4.0 ps on the release build, so it passes
with no margin. The stall and broadcast groups keep 83.1 ps or more of setup and 11.3 ps or more
of hold.

The engine's flow changed with the tile's views, so its routed netlist differs from the release's
(84,280 cells at the routed stage against 84,926).

Rebuilt engine
--------------

Both levels were rebuilt with all the fixes above at 8 threads (the thread count of ``make
signoff``), and ``make check-handoff-all`` ran on that build. The engine passes at every corner,
and the tile fails only on its ``psum_in`` hold arcs::

    handoff ssa_tile liberty SS: FAIL, 19 arcs outside -2 to +2 ps; worst psum_in[78] hold rise: Liberty 54.1 ps, flat 61.4 ps, difference -7.3 ps
    handoff ssa_tile liberty TT: FAIL, 42 arcs outside -2 to +2 ps; worst psum_in[78] hold rise: Liberty 43.0 ps, flat 49.9 ps, difference -6.9 ps
    handoff ssa_tile liberty FF: FAIL, 49 arcs outside -2 to +2 ps; worst psum_in[81] hold rise: Liberty 33.9 ps, flat 40.5 ps, difference -6.6 ps
    handoff ssa_engine liberty SS: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst scan_out[16] clock-to-output max fall: difference +1.4 ps
    handoff ssa_engine liberty TT: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst scan_out[29] clock-to-output max fall: difference +1.2 ps
    handoff ssa_engine liberty FF: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst scan_out[2] clock-to-output max rise: difference +1.1 ps

The sign-off command's gate simulation passed at both levels on this build with the bench of the
same commit (20 of 20 items each).

Joint inputs in every stage
---------------------------

Since the layout tool's timer reads gates with joint inputs slower than sign-off does, its hold
repair could miss what sign-off sees. We also turned joint inputs off in every stage of the flow
and rebuilt both levels. The tile's sign-off setup slack rose from +12.2 to +26.1 ps, and the
engine's sign-off passed with +42.8 ps of setup and +4.7 ps of hold at FF. Flat timing, however,
failed at SS with -0.3 ps of hold on ``act_tdata[227]`` into the stream skid, an input whose
budget flat timing counts from the mean clock arrival over every register of the engine, the
tiles' included. The flow was therefore left as it was, and only the views stage turns joint
inputs off. This build's flat hold on the same kind of input is 0.0 ps at FF and +5.1 ps at SS,
so it passes with no margin at FF.

What failed or was not run
--------------------------

- The tile's ``psum_in`` hold arcs stay up to 7.3 ps optimistic (listed in ``signoff/pending``).
  Both timers read 61.4 ps of hold on ``psum_in[78]`` (rising) and the writer gives 54.1 ps. The
  paths run through a full adder's ``CON`` to ``SN`` arc, which the kit gives between two outputs
  under state conditions only. With those arcs disabled both read 52.3 ps, so the writer uses them
  but times them later. Joint inputs on or off made no difference there.
- The case tile of the self-test reads its falling setup arcs 2.1 ps over flat timing, just over
  the tile's bound, with no interpolation involved. The cause was not found.
