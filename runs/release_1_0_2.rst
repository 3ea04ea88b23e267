Release 1.0.2 sign-off from a clean checkout
============================================

``make signoff`` ran on a clean checkout of commit 93b191c, with an empty build folder. It built
the tile and the engine from RTL to GDS and views at 8 threads, ran the sign-off command once on
each level, and then the project's 18 checks. Both levels gave ``SIGNOFF PASS`` and every project
check passed, so ``signoff/pending`` is empty. ``signoff run --release`` then passed at both
levels on the same build. The run took 58 minutes.

.. image:: ssa_engine_release_1_0_2.png
   :width: 320

Against release 1.0.1 the tile's layout is unchanged (same netlist and SPEF). Its views now carry
setup and hold tables timed by the layout tool's timer (``handoff_tables.rst``). The engine read
those views, stands accumulator SRAM 1 in MY (``accum_floorplan.rst``) and repairs its input hold
against sign-off's reference register in the routed ECO (``ssa_engine_port_hold.rst``).

Sign-off
--------

::

    signoff: pass build-ssa_tile                 56 s
    signoff: pass build-ssa_engine              177 s
    signoff: pass ssa_tile                      347 s
    signoff: pass ssa_engine                   1230 s

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    ssa_tile   setup/func/SS  0.012201 ns (at least 0), psum_in[120] to gen_row[0].gen_col[5].u_pe.psum_q[18]$_DFF_P_/D
    ssa_tile   hold/func/FF   0.008015 ns (at least 0)
    ssa_tile   drop/VDD       0.517 % (at most 1), drop/VSS 0.40843 %
    ssa_tile   power_mw       15.83
    ssa_engine setup/func/SS  0.031746 ns (at least 0), u_accum.read_q[256]$_DFFE_PP_/QN to u_accum.stage3_total[283]$_DFFE_PP_/D
    ssa_engine hold/func/FF   0.002283 ns (at least 0), act_tdata[811] to u_feeder.u_skid.spare_q[811]$_DFFE_PP_/D
    ssa_engine drop/VDD       1.1703 % (at most 2), 8.19 mV at u_accum.bank_sram[3].u_sram.u_macro
    ssa_engine drop/VSS       1.0083 % (at most 2), 7.06 mV at u_accum.bank_sram[0].u_sram.u_macro
    ssa_engine power_mw       368.68
    ssa_engine all            93.333 % (at least 85), 28 of 30 caught
    ssa_engine control        95 % (at least 70), 19 of 20 caught
    ssa_tile   all            96.667 % (at least 85), 29 of 30 caught
    ssa_tile   control        80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The bench's runs took 14.6 s at the tile and 13.6 s at the engine (``rtl_simulation_s``).
Coverage stayed at 100% of lines and branches at both levels. Engine mutant 92, which survived
the bench of 56c5c73, is caught by the ``throughput`` run (``bench.rst``). The eight survivors
are those of release 1.0.1: engine 18, 27 and 109, tile 0, 93, 96, 105 and 109. Each is answered
by a project check or proof that this run passed.

Project checks
--------------

::

    PASS macros      24 macros, SRAMs in R0 or MY with most of their logic on the pin edge
    PASS channels    10 channels between 8 tiles, 9.972 to 9.984 um wide, at most 10.0 um
    PASS engine      40606 SLVT of 259052 cells, 15.7% (at most 32%)
    PASS engine      1357.6 um2 of hold repair and 624.1 um2 of other delay cells in 39905.6 um2 of cells, 4.97% (under 7%)
    PASS VDD    tile 0.517% + top 1.170% = 1.687% (11.81 mV of 0.70 V), at most 3%
    PASS VSS    tile 0.408% + top 1.008% = 1.417% (9.92 mV of 0.70 V), at most 3%
    flat_timing SS: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 13.1 ps
    flat_timing FF: setup WNS 161.5 ps, TNS 0.0 ps, hold WNS 7.1 ps
    flat_timing SS: group stall setup slack 69.0 ps; broadcast 179.8 ps
    flat_timing FF: group stall hold slack 14.2 ps; broadcast 11.3 ps
    skew_hier SS clk: 51878 clock pins (22 SRAM), arrival 269.3 to 325.0 ps, skew 55.7 ps (limit 120)
    skew_hier FF clk: 51878 clock pins (22 SRAM), arrival 158.3 to 197.9 ps, skew 39.6 ps (limit 120)
    ssa_engine scan_shift: PASS, 48 chains over 1236 cycles
    netlist xprop_reset: 400 clk cycles after both resets, 0 unknown on the core outputs, 0 on ring_out
    bench_run saturate_ports: PASS
    bench_run stored_sets: PASS
    pe_operands: 558002 zero-operand holds checked in 384 PEs
    proof row_start_valid: PASS; proof space_low_reset: PASS; proof engine_18: PASS; proof engine_109: PASS
    equiv ssa_tile: PASS; equiv ssa_engine: PASS
    handoff ssa_tile liberty SS: PASS, 3893 arcs of 973 ports within -2 to +2 ps; worst act_in[67] setup rise, difference +0.7 ps
    handoff ssa_tile liberty TT: PASS, worst act_in[67] setup fall, difference +0.6 ps
    handoff ssa_tile liberty FF: PASS, worst act_in[67] setup fall, difference +0.7 ps
    handoff ssa_engine liberty SS: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst act_tdata[52] setup rise, difference +1.8 ps
    handoff ssa_engine liberty TT: PASS, worst act_tdata[52] setup fall, difference +1.8 ps
    handoff ssa_engine liberty FF: PASS, worst act_tdata[52] setup fall, difference +1.8 ps

    signoff: pass check-reset-proof-18          319 s
    signoff: pass check-handoff-all             753 s
    signoff: 22 passed, 0 failed

The tile's figures of the utilization, SLVT and hold-cell checks are those of release 1.0.1
(74.2% placed, 78.4% final, 19.2% SLVT, 4.79% delay cells).

Release
-------

::

    SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ssa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both were ``signoff run signoff/LEVEL.toml --release -j 4`` on the build of the ``make signoff``
run, in the same checkout, one after the other.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (9b23b50)
     - release 1.0.2 (93b191c)
   * - engine setup SS / hold FF, sign-off
     - +38.2 / +5.0 ps
     - +31.7 / +2.3 ps
   * - flat timing, whole engine, setup SS / hold FF
     - +16.2 / 0.0 ps
     - +16.2 / +7.1 ps
   * - engine drop, VDD / VSS
     - 1.21 / 1.00%
     - 1.17 / 1.01%
   * - engine power, TT
     - 368.6 mW
     - 368.7 mW
   * - skew across the hierarchy, SS / FF
     - 43.9 / 29.3 ps
     - 55.7 / 39.6 ps
   * - hold cells, whole engine
     - 5.14%
     - 4.97%
   * - SLVT, whole engine
     - 15.9%
     - 15.7%
   * - bench, engine's runs
     - 21.3 s
     - 13.6 s
   * - hand-off check, worst arc
     - tile -7.3 ps (fail), engine +1.4 ps
     - tile +0.7 ps, engine +1.8 ps
   * - project checks failed
     - 2 of 17
     - 0 of 18

What failed or was not checked
------------------------------

- Nothing failed in this run. The runs before it that failed are recorded in
  ``accum_floorplan.rst`` (floorplan target check on 367106c) and ``ssa_engine_port_hold.rst``
  (engine hold at FF on cd91589).
- The engine's sign-off hold at FF is +2.3 ps, the least margin of any level and corner, on the
  ``act_tdata`` inputs into the stream skid.
- Skew across the hierarchy rose to 55.7 ps at SS (limit 120 ps), with the latest clock at
  accumulator SRAM 0.
- The grid analysis of the chip's feed points (``make ir-feed``) was not repeated on this build.
- The DRC deck ran on a sample of each die's windows, as the command does at these sizes.
- The SRAM figures rest on the kit's typical-only views and are estimates.
