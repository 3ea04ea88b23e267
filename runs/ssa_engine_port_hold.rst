Engine input hold at FF, repaired in the routed ECO
===================================================

``make signoff`` on a clean checkout of cd91589 (the engine with accumulator SRAM 1 in MY,
``accum_floorplan.rst``) failed the engine's sign-off on hold at FF, while the flow's finish
stage read +7.1 ps there::

    signoff: fail ssa_engine                   1291 s
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002337 ns (at least 0), act_tdata[1005] to u_feeder.u_skid.spare_q[1005]$_DFFE_PP_/D; 5 of 35239 endpoints miss, by 0.0036 ns in all

Every project check that ran after it passed (targets, utilization, channels, SLVT, hold cells,
IR, flat timing, skew, scan shift, four-state reset, saturation, stored sets, PE operands, the
mutant proofs and both reset proofs, mutant 18 in 486 s). We stopped the run before
``check-equiv`` and ``check-handoff-all``.

Cause
-----

Input budgets count from the register nearest the mean clock arrival (the sign-off command's
``at_mean_arrival``). Sign-off times one corner at a time and picks the register nearest that
corner's mean. The flow has SS and FF loaded together and picks a register near both means. For
``act_tdata[1005]`` at FF:

.. list-table::
   :header-rows: 1

   * - timer and reference register
     - reference, early
     - capture clock, late
     - data path
     - hold slack
   * - sign-off, ``gen_band[2]...skew_q[177]``
     - 173.8
     - 203.9
     - 42.5
     - -2.3
   * - flow, ``gen_band[0]...capture_q[1][107]``
     - 179.1
     - 198.5
     - 43.4
     - +9.4
   * - flow, register nearest the FF mean
     - 169.8
     - 198.5
     - 43.5
     - +0.1

The reference register accounts for 9.3 ps of the 11.7 ps between the two timers. The remaining
2.4 ps is the clock and data timing of the two programs on these paths.

Fix
---

The engine's ECO (``flow/ssa_engine/eco.tcl``) now counts the ``clk`` input hold budgets from
the register nearest the FF mean, 3 ps early, and repairs only the ends under the routed hold
margin of 2 ps. A plain hold pass over the routed database added 1,860 buffers for 164 failing
ends, because it also pads ends that meet the margin narrowly, so the repair is limited to the
failing ends (157 buffers). Setup budgets are untouched, and the finish stage reads the SDC as
written.

Results
-------

``signoff run signoff/ssa_engine.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/so_eco``
on the rebuilt engine:

.. list-table::
   :header-rows: 1

   * - worst slack, ps
     - cd91589
     - with the ECO
   * - hold, ``func`` FF
     - -2.3 (``act_tdata[1005]``)
     - +2.3 (``act_tdata[811]``)
   * - hold, ``func`` SS
     - not recorded
     - +15.5
   * - flow finish stage, setup SS / hold FF
     - +26.2 / +7.1
     - +26.2 / +7.1

``slack`` passed 36 of 36 items. The release run of the same commit is in ``release_1_0_2.rst``.

What was not done
-----------------

The flow keeps one reference register for both corners, since an input delay takes one
reference pin. SS hold at the ports is repaired against the FF reference's SS arrival, which
the ECO does not compare with sign-off's SS pick (sign-off reads +15.5 ps there).
