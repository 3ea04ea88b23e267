ssa_engine feed points on the M9 straps
=======================================

The engine's supplies are 24 vertical M9 straps a rail, and sign-off feeds each strap over its
whole length. The chip cannot do that, so we computed the engine's drop with the chip's feed
points at a given pitch along every strap, and took the largest pitch at which the tile's and the
engine's drops together stay within the specification's 3% per rail. The figures are from
OpenROAD's static grid analysis on the release 1.0 build. They are not sign-off figures, and
since the SRAMs' power is the specification's estimate, they are estimates.

The chip can design to either of these:

- a feed point over the crossing of each M9 strap with an M8 strap of its own rail, with at most
  two crossings in a row left out, the south end included (every third crossing, 32.4 um). The
  worst case tried gives 2.715% on VDD and 2.208% on VSS for both levels.
- feed points at most 15 um apart, wherever they fall along the strap. The worst of the four
  placements tried gives 2.611% on VDD.

Method
------

The run was::

    make ir-feed IR_FEED_LAYOUT=<release>/ssa_engine/final.def IR_FEED_TILE_VIEWS=<release>/ssa_tile \
        SIGNOFF_REPORTS=<release>/signoff IR_FEED_OUT=build/ir_feed_release

where ``<release>`` is the clean build of commit 5de4a10 that signed off release 1.0. It took 16
minutes in four single-thread sessions, two a rail.

- The routed DEF is read with the kit's LEFs and the release tile's abstract.
- Layer resistances are the kit's setRC.tcl values as sheet and cut resistances. The kit gives
  none above M7 and V8, so M8, M9 and Pad take M7's 0.401 ohm a square and V9 takes V8's 6.3 ohm,
  as sign-off does. An M9 strap 1.6 um wide is therefore 0.25 ohm/um.
- Instance power is that of the engine's sign-off power run at TT, with each tile at its own
  run's 15.83 mW and the SRAMs with 8, 3 and 4 mW added. The total is 369.5 mW, equal to the
  engine's sign-off figure, and VDD is 0.70 V, the supply of the sign-off reports.
- The pins of the rail become plain wires, and each feed is a new pin of 1.6 um squares on the
  straps. ``pins`` takes the whole straps, as sign-off does. A pitch P puts points P apart,
  centred along each strap, and P@O moves them O um north. ``cK@J`` feeds every Kth crossing
  with the rail's M8 straps from crossing J (VDD crossings at 6.68 um plus multiples of 10.8 um
  from the south edge, VSS at 4.08 um plus multiples of 10.8 um). ``bumps50`` is a 50 um grid of
  bumps, as the earlier grid study used.
- The worst drop is read from the node voltages of the instance pins, and the tile's own
  sign-off drop (0.517% VDD, 0.408% VSS) is added to it.

Reproduction
------------

The feed over the whole straps gave sign-off's figures, and a feed on every crossing gave the
same. The 50 um bumps came close to the earlier study's 7.3%, which was taken on the grid before
the seven-row stacks.

.. list-table::
   :header-rows: 1

   * - feed
     - this run, VDD / VSS
     - reference
   * - M9 pins
     - 1.213% / 1.004%
     - sign-off 1.212% / 1.004%
   * - every crossing (``c1``)
     - 1.213% / 1.004%
     -
   * - 50 um bumps
     - 7.444% / 4.998%
     - 7.32% on VDD in ``runs/ssa_engine_grid.rst``

The layout tool's own grid analysis did not reproduce sign-off. On the same design and powers,
fed at the pins, it gave 2.43% on VDD and 1.32% on VSS, with about twice sign-off's drop at the
accumulator SRAMs and half at the tiles. At the 50 um bumps it gave 7.26% and 5.16%. It was not
used for the study (``tools/README.rst``).

Results
-------

Both levels together, per rail, in % of 0.70 V. The limit is 3%.

.. list-table:: Points at a pitch, by where they fall along the strap
   :header-rows: 1

   * - pitch
     - moved north by
     - VDD
     - VSS
   * - 50 um
     - 0
     - 3.347
     - 3.716
   * - 40 um
     - 0
     - 3.152
     - 3.294
   * - 30 um
     - 0
     - 3.792
     - 2.832
   * - 25 um
     - 0, 6.25, 12.5, 18.75 um
     - 2.949, 3.140, 2.255, 3.320
     - 2.851, 1.913, 3.346, 2.186
   * - 20 um
     - 0, 5, 10, 15 um
     - 2.148, 3.508, 2.270, 4.289
     - 2.020, 2.440, 1.664, 2.985
   * - 15 um
     - 0, 3.75, 7.5, 11.25 um
     - 1.989, 2.168, 2.611, 2.322
     - 1.906, 1.951, 1.945, 1.995
   * - 10 um
     - 0, 2.5, 5, 7.5 um
     - 1.801, 2.008, 2.965, 2.143
     - 1.555, 2.302, 2.060, 1.494
   * - 5 um
     - 0, 2.5 um
     - 1.826, 1.801
     - 1.492, 1.553

.. list-table:: Points on the crossings with the rail's M8 straps
   :header-rows: 1

   * - crossings fed
     - first fed crossing
     - VDD
     - VSS
   * - every one (10.8 um)
     - 0
     - 1.730
     - 1.413
   * - 1 in 2 (21.6 um)
     - 0, 1
     - 1.972, 2.219
     - 1.609, 1.739
   * - 1 in 3 (32.4 um)
     - 0, 1, 2
     - 2.705, 2.281, 2.715
     - 1.788, 2.208, 2.151
   * - 1 in 4 (43.2 um)
     - 0, 1, 2, 3
     - 3.046, 2.313, 2.717, 5.510
     - 2.275, 2.380, 2.174, 2.886
   * - 1 in 5 (54.0 um)
     - 0
     - 3.230
     - 2.441

In every case but VSS at the 50 um bumps the worst node is an accumulator SRAM on the south
edge, most often ``u_accum.bank_sram[1]`` at (139.9, 20.1). Those SRAMs draw the most current of any part and
reach M9 only through the first few M8 straps. Current from a feed point runs along M9 at
0.25 ohm/um to the V8 arrays on the crossings, so what counts is how far the nearest points lie
from the crossings over those SRAMs, more than the pitch. This is why the drop does not grow
steadily with the pitch, why points that fall between crossings can do worse than fewer points
on them (10 um moved 5 um north against 1 in 2), and why 1 in 4 from the fourth crossing (no
point below 39.1 um) gives 5.5%.

Reading the run
---------------

::

    PASS signoff   VDD fed at its pins 1.213%, sign-off 1.212% (within 0.01)
    PASS signoff   VSS fed at its pins 1.004%, sign-off 1.004% (within 0.01)
    PASS pitch um  largest within 3% per rail with the tile's drop: 15 (20 gives 4.289% on VDD)
    PASS crossings largest within 3% per rail with the tile's drop: 3 (4 gives 5.510% on VDD)
    ir_feed: PASS

- At every third crossing the engine's own drop is up to 2.198% on VDD, above the 2.0% that the
  plan gives the top. The sum stays within 3% because the tile uses only 0.517% of its 1.0%.
  Sign-off, which feeds the whole straps, still holds the top to 2.0%.
- The pitch figure rests on the placements tried. At 10 um, points moved 5 um north came within
  0.035% of the limit, above the worst at 15 um, so a placement that was not tried may exceed it.
  The crossing figure covers every start, and is the one to design to.

Release 1.0.1 build
-------------------

The same target ran on the ``make signoff`` build of commit 9b23b50 (release 1.0.1), whose grid
is unchanged and whose engine power is 368.6 mW (``IR_FEED_OUT=build/ir_feed_rel101``). Every
figure came within 0.01% of the release 1.0 run::

    PASS signoff   VDD fed at its pins 1.213%, sign-off 1.212% (within 0.01)
    PASS signoff   VSS fed at its pins 1.004%, sign-off 1.004% (within 0.01)
    ---- pitch um  15: worst 2.610% on VDD (every 15 um, 7.5 um on), within 3%
    ---- pitch um  20: worst 4.285% on VDD (every 20 um, 15 um on), over 3%
    PASS pitch um  largest within 3% per rail with the tile's drop: 15 (20 gives 4.285% on VDD)
    ---- crossings 3: worst 2.713% on VDD (crossing 1 in 3, from 2), within 3%
    PASS crossings largest within 3% per rail with the tile's drop: 3 (4 gives 5.502% on VDD)
    ir_feed: PASS

What was not run
----------------

- No sign-off run with these feeds. The sign-off command feeds the whole straps.
- The chip's own vias and bumps are not modelled, and every source is ideal at 0.70 V.
- M8, M9 and V9 resistances are assumed as above, since the kit states none. The drops above
  the pins figure scale with M9's resistance.
- Placements other than those in the tables, the 1 in 5 step from any crossing but the first,
  and a different pitch for each rail.
- Dynamic drop.

Release 1.1
-----------

The analysis was repeated on the release 1.1 build (the clean ``make signoff`` build of commit
f3816dc, whose layout equals that of the release run), with the engine's power of that run
(368.7 mW) and the tile's own drop, in the patched copy::

    make -C build/release_1_1 RELEASE=1.1 SIGNOFF_REPORTS=<build>/signoff/release_1_1 ir-feed

It took 18 minutes. Fed at its pins the grid gave 1.171% and 1.008%, where sign-off gives 1.170%
and 1.008%. The chip's two choices above hold:

.. list-table::
   :header-rows: 1

   * - feed
     - worst placement tried, both levels
     - release 1.0
   * - every third crossing
     - 2.579% on VDD (crossing 1 in 3)
     - 2.715% on VDD
   * - every 15 um
     - 2.514% on VDD (every 15 um, 7.5 um on)
     - 2.611% on VDD
   * - every fourth crossing
     - 5.363% on VDD, over 3%
     -
   * - every 20 um
     - 4.174% on VDD, over 3%
     -

