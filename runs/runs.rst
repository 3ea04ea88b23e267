Runs
====

Each row is a run that decided something, with its record. Slack is in ps, setup at SS and hold
at FF. Overflow is the global router's final figure, and DRC counts the router's violations, or
the sign-off decks' markers outside the kit's stock rules where the decks ran.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``ssa_tile``, first routed build
     - ``ssa_tile_flow.rst``
     - detailed route
     - -1.6
     - 0
     - +8.2
     - not recorded
     - 0
     - not recorded
   * - ``ssa_tile``, routed with a 10 ps setup margin
     - ``ssa_tile_flow.rst``
     - GDS and views
     - +10.6
     - 0
     - +8.3
     - 0
     - 0
     - 5,058 die, 3,727 cells
   * - ``ssa_tile`` sign-off, logic, timing and layout
     - ``ssa_tile_signoff.rst``
     - sign-off, power and IR not run
     - +12.2
     - 0
     - +8.0
     -
     - 0
     - 5,058 die, 3,727 cells
   * - ``ssa_tile`` sign-off, DRC and LVS
     - ``ssa_tile_signoff.rst``
     - sign-off decks
     -
     -
     -
     -
     - 0
     - 5,058 die
