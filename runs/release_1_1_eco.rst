Release 1.1 functional ECO
==========================

Release 1.1 adds the sticky saturation flag (status bit 26, ``ACC_SAT``) to the signed-off
release 1.0.2 engine without moving its floorplan, pins or placed cells. The RTL change is
``eco/release_1_1.patch``. The change stage (``flow/lib/change.tcl``) starts from release 1.0.2's
finished database, which ``make LEVEL=ssa_engine finish`` rebuilds from the unchanged RTL and
scripts, and brings in the cones of the registers that the patched RTL changes. These figures are
from the build of commit f74b085 in ``build/release_1_1`` at 8 threads, and from
``signoff run signoff/ssa_engine_1_1.toml --only logic,timing,layout`` on it (``e11_ltl2``).

Patch size
----------

The plan estimated four new flops, one changed flop and about 20 gates from the RTL (*Release 1.1
ECO* in ``doc/plan.rst``). The change stage finds the changed registers by simulating both
synthesized netlists (1.0.2 and 1.1) on the same 4,096 random words at every register, macro
output and input port. Synthesis of the changed RTL restructured logic all over the top (a plain
structural comparison marked 10,010 registers as changed, with sizes and buffers left out), so
function, not structure, decides. The simulation marks exactly the planned registers:

.. list-table::
   :header-rows: 1

   * - register
     - change
   * - ``u_accum.acc_sat_q``
     - added
   * - ``u_sequencer.status_q[26]``
     - added
   * - ``u_ring.u_core_port.status_hold[25]``
     - added
   * - ``u_ring.u_shifter.status_q[25]``
     - added
   * - ``u_ring.u_shifter.shift_q[26]``
     - next state changed

Their fan-in cones, cut at the registers and ports of the layout (27 leaves) and with the new
netlist's buffers looked through, hold 29 gates: 12 INVx1, 4 AO32x1, 2 each of AND2x2, AND5x1 and
OR2x2, and one each of AND4x1, AO21x1, AOI21x1, INVx2, INVx8, NOR2x1 and OR3x1. The overflow OR
of ``acc_sat_q`` takes the 12 ``stage3_overflow`` flops as leaves, so no adder logic is copied.
One gate of the old cone of ``shift_q[26]`` (``_082534_``) drove nothing afterwards and was
removed.

Measured on the layout (``reports/change.figures``):

.. list-table::
   :header-rows: 1

   * - figure
     - count
   * - cells added
     - 48 (29 gates, 4 flops, 15 repair buffers)
   * - cells removed
     - 1
   * - start cells resized
     - 0
   * - start cells moved
     - 0
   * - nets routed again
     - 90
   * - fill cells changed
     - 278

Repair ran with every start cell and every untouched start net under ``dont_touch``. It found
seven slew misses and four long wires on the new nets, which cross the accumulator and the ring
corner (the cones join flops up to 200 um apart), and inserted 15 buffers and resized seven new
cells. It found no setup miss.

Clock and scan
--------------

Each new flop takes the leaf clock net of the nearest flop of its clock that no clock gate
drives, whose chain continues behind it, that is not a synchronizer's first stage and whose leaf
clocks no input skid register. It is stitched into the chain behind that flop.

.. list-table::
   :header-rows: 1

   * - new flop
     - behind
     - leaf clock net
   * - ``u_accum.acc_sat_q``
     - ``u_feeder.gen_band[1].u_band.gen_row[7].skew_q[202]``
     - ``clknet_leaf_578_clk``
   * - ``u_ring.u_core_port.status_hold[25]``
     - ``u_ring.u_core_port.status_hold[22]``
     - ``clknet_leaf_820_clk``
   * - ``u_ring.u_shifter.status_q[25]``
     - ``u_ring.u_shifter.shift_q[14]``
     - ``clknet_leaf_0_ring_clk``
   * - ``u_sequencer.status_q[26]``
     - ``u_tag_delay.line_q[13]``
     - ``clknet_leaf_817_clk``

Chain 42 grows from 957 to 958 flops, chain 43 from 957 to 959, and the ``ring_clk`` chain (47)
from 91 to 92. ``make check-scan-shift`` in the copy passed on all 48 chains over 1,236 cycles.

Failures on the way
-------------------

* The first sign-off run failed ``port_buffers`` on ``ring_shift``: the stage took the port net
  itself as a leaf, because the port's input buffer is a delay cell (HB1xp67) after the hold
  repair of 1.0.2 and the stage looked for buffers only. Delay cells count as input buffers now.
* The same run found 15 nets with partial parasitics, all on the three new flops with a bit index
  in their names. The database keeps the netlist's brackets escaped (``status_q\[26\]``), and a
  new instance named with bare brackets was read from the DEF as a bus bit. New registers are now
  named as the start's are.
* ``[frozen]`` listed fill under ``except`` at first. Sign-off does not count fill as a change,
  and an exception that matches nothing fails, so fill was taken out of the list.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.2
     - release 1.1
   * - setup slack at SS
     - +31.7 ps
     - +31.7 ps
   * - hold slack at FF
     - +2.28 ps
     - +2.24 ps
   * - synthesized cells
     - 46,380
     - 46,787
   * - cell area
     - 10,086.4 um2
     - 10,091.0 um2

Every group of the ``logic``, ``timing`` and ``layout`` run passed, ``frozen`` included (7 of 7:
ports, pins, pin order, outline, placement and clock tree, with the removed gate and the four new
flops as its exceptions). ``make check-lef-unchanged`` finds the engine's abstract equal to
release 1.0.2's line for line (1,652 pins).

The least hold margin stays on the same path, ``act_tdata[811]`` into the stream skid's
``spare_q[811]``. The change does not touch it: no new flop sits on a leaf that clocks a skid
register. It lost 0.04 ps because sign-off counts the input budget from the register nearest
the mean clock arrival at FF, and with the four new flops that register moved from
``u_feeder...skew_q[177]`` (173.8 ps) to ``u_accum.catch_q[191]`` (173.7 ps)::

    1.0.2  0.1738 ^ u_feeder.gen_band[2].u_band.gen_row[6].skew_q[177]$_DFFE_PP_/CLK
    1.1    0.1737 ^ u_accum.catch_q[191]$_DFFE_PP_/CLK
           0.0022   slack (MET)

Flat timing across the hierarchy counts the same budgets from the register at the mean arrival
of the flat clock tree, and there the reference arrives 1.4 ps earlier, so the worst hold at FF
went from +7.1 to +5.9 ps, again on ``act_tdata`` into the skid (``act_tdata[382]``: clock
network delay of the reference 171.9 ps in 1.0.2, 170.5 ps in 1.1, data path unchanged to the
tenth of a picosecond).

Sign-off's count of endpoints under the SDC's exceptions rose from 228 in release 1.0.2 to 232.
We listed, by our own timing session at SS on both finished databases, every endpoint of a path
between ``clk`` and ``ring_clk`` (``find_timing_paths`` from each clock to the other, one path an
endpoint). Release 1.0.2 has 57 data pins and 91 scan-enable pins there, release 1.1 has 58 and
92, and the new ones are the data and scan-enable pins of ``u_ring.u_shifter.status_q[25]``, the
ring side's copy of ``ACC_SAT``. Its data comes from the core's held status bit
``u_ring.u_core_port.status_hold[25]``, so it lies under the ``clk`` to ``ring_clk`` exceptions of
``constraints/ssa_engine_func.sdc`` (*clk to ring_clk*: ``set_max_delay -ignore_clock_latency
709`` and ``set_false_path -hold``), as the other held status bits do, and under the crossing's
``qualified`` scheme of the sign-off configuration. Both counts are four times the data pins
(4 x 57 = 228, 4 x 58 = 232), so sign-off appears to count each data endpoint four times and no
scan-enable pin. That counting rule is sign-off's own and was not read.

Seven bad designs of the ``ACC_SAT`` tests are kept as patches. They were first run by hand
(``runs/acc_sat_bench.rst``), and ``make check-acc-sat-faults`` now applies each to a copy of the
sources and expects its own run to fail, in ``make signoff``; only the non-sticky one is a
sign-off fault that every sign-off run plants again. The change stage picks the changed registers by random simulation, so a change
that shows in fewer than one of 4,096 random patterns would be missed there; the equivalence
checks of the finished netlist against the new RTL (sign-off ``equiv`` and ``rtl``, ``make
check-equiv``) would then fail.

The whole sign-off and the project checks of release 1.1 are in ``runs/release_1_1.rst``.
