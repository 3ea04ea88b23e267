ssa_tile through sign-off
=========================

We ran the sign-off command on the routed tile from ``make LEVEL=ssa_tile handoff``. Every check
that could run passed on the first attempt, so the flow and the constraints were not changed.
Power and IR drop could not run, because the tile takes its activity from the engine testbench's
workload run and that testbench is not in place yet. Both stand in ``signoff/pending``.

Configuration
-------------

``signoff/ssa_tile.toml`` was not yet in place, so the runs read a working copy of it under
``build/signoff_cfg/``, with a design description that names no testbench. The copy includes the
specification's limits and adds these keys, which belong in ``signoff/ssa_tile.toml``:

- ``[files]``: ``build/ssa_tile/synth.v``, ``build/ssa_tile/final.def`` and
  ``build/ssa_tile/ssa_tile.gds``.
- ``[[mode]]`` ``func`` and ``shift``, each with its own SDC.
- ``[[timing.port]]`` for ``stall`` (``input_pct = [0, 25]``), then for every other port
  (``input_pct = [0, 30]``, ``output_pct = [0, 70]``). The stall entry comes first, because the
  first entry that matches a port binds it. Every port has ``BUFx2_ASAP7_75t_L`` as driver and
  4 fF as load, as in the SDC.
- ``[[inserted]]`` for scan, with ``scan_en`` held at 0 and the ``scan_in`` and ``scan_out`` ports
  listed, since the chains are stitched after placement.

The tile has one clock and no crossing, so it needs no ``[[crossing]]`` entry. ``[power]`` keeps
its defaults (mode ``func``, the typical corner and the run named after the workload).

Commands
--------

::

    signoff run build/signoff_cfg/ssa_tile.toml --only logic,timing,layout --out build/signoff/ssa_tile.ltl1
    signoff run build/signoff_cfg/ssa_tile.toml --only decks --out build/signoff/ssa_tile.decks1
    signoff run build/signoff_cfg/ssa_tile.toml --only drc --seed 2 --out build/signoff/ssa_tile.drc2
    signoff run build/signoff_cfg/ssa_tile.toml --only lock,logic,timing,layout,decks,rebuilt,levels,goals,faults --record

All ran with ``-j 4``. The last one wrote ``runs/signoff.csv`` and took about 8 minutes, most of it
in the DRC deck.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, size, structure, equiv, rtl, crossings
     - pass
     - 19,868 synthesized cells against 72,000 planned
   * - placement, grid, routing
     - pass
     - 0 router violations, 0 opens, nothing above M6
   * - parasitics, corners, electrical, sdc, constrained, exceptions
     - pass
     - 2 exceptions (the scan enable's case analysis in each mode)
   * - slack
     - pass
     - see the table below
   * - clocks
     - pass
     - clock-pin slew 34.4 ps at TT (limit 60), port registers within 5.3 ps of the mean (limit 30)
   * - drc
     - pass
     - 0 markers outside the stock rules, on two draws of 36 of the 64 windows
   * - lvs
     - pass
     - 0 opens, shorts or unlabelled ports, every n-well tapped
   * - power, ir
     - open
     - not run, no workload yet
   * - design, bench, coverage, mutants, gatesim
     - not run
     - need the engine testbench
   * - frozen, macros, antenna, rebuilt, levels, goals, faults
     - not applicable
     -

Every ``set_case_analysis`` line carries its reason, and the tile has no false or multicycle path.

.. list-table:: Slack in ps, mode ``func``
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock latency
   * - SS
     - +12.2
     - +18.3
     - 151.7
   * - TT
     - +94.8
     - +11.7
     - 111.8
   * - FF
     - +116.9
     - +8.0
     - 89.4

The worst setup path is still the first row's partial-sum adder, from ``psum_in[120]`` into
``gen_row[0].gen_col[5].u_pe.psum_q[18]``. The worst hold path is a scan hop from
``shadow_q[1]`` to ``active_q[1]`` of one PE at FF. Hold at FF keeps 8.0 ps, which covers the 4 to
6 ps that flat timing at the top reads worse inside a tile. Setup TNS is 0 at every corner, and
the ``shift`` mode has at least 2.8 ns of setup slack and the same hold figures. Clock skew between
registers is 12.0 ps.

Other figures: die 70.96 x 71.28 um (5,058 um2), 23,553 placed cells in 3,727 um2 (78.9% of the
core with taps), 4,688 registers, 4,526 SLVT cells (19.2%), 2,921 ``HB`` hold cells, and 93.5 mm of
signal wire.

The DRC deck reported 13,955 markers in ten rules that stock blocks break as well, which sign-off
does not judge. Most are ``V4.M5.AUX.2`` (3,854), ``M1.S.2`` (2,825) and ``LIG.S.4-5`` (2,729).

Repeatability
-------------

A clean build of the tile in a second build folder took 58 s at ``THREADS=4``. Its synthesized
netlist, final DEF, final netlist, LEF and SS Liberty were bit-identical to those that sign-off
read.

Not checked
-----------

- Power and static IR drop, until the engine testbench gives the tile's workload. The tile's IR
  limit is 1.0%.
- The function group, which also waits for that testbench.
- The DRC deck ran on a sample of the windows in each draw, not on the whole die.
- LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device.
