Accumulator SRAM 1 turned to face its own channel
=================================================

``make signoff`` on a clean checkout of 367106c, the first build of the engine on the tile's new
views (``handoff_tables.rst``), gave ``SIGNOFF PASS`` at both levels, but the floorplan target
check failed on the engine's placement::

    signoff: pass ssa_tile                      334 s
    signoff: pass ssa_engine                   1231 s
    signoff: fail check-targets                   1 s
    FAIL macros      24 macros, SRAMs in R0 or MY with most of their logic on the pin edge: u_accum.bank_sram\[1\].u_sram.u_macro (R0, pins west) has 223 of 443 cells beside it east

We stopped that run during ``check-handoff-all``, its last check. Every other project check
had passed. We then rebuilt the engine's layout twice at 8 threads.

Cause
-----

The accumulator SRAMs stood at the east end of their two columns in R0, pins west, except SRAM 2,
which stands at the west end in MY, back to back with SRAM 1, and faces east. SRAM 1's pin edge
therefore faced a 14.7 um channel (x = 121.0 to 135.7 um) that it shared with the far side of
SRAM 0, and SRAM 1 had nothing but SRAM 2 to its east. Counting the cells on SRAM 1's nets beside
it (the check's rule) showed its own logic split across SRAM 2, not logic shared with SRAM 2:
only 15 of the 443 cells also drive or load another SRAM.

.. list-table::
   :header-rows: 1

   * - SRAM 1, cells beside it west / east
     - release 1.0.1
     - 367106c
   * - all cells on its nets
     - 236 / 190, pass
     - 220 / 223, fail
   * - of those, cells on SRAM 1 alone
     - not counted
     - 215 / 208

The east cells lay at x = 155 to 175 um, past SRAM 2 (which ends at 153.3 um), among SRAM 2's
own 521. Release 1.0.1 had passed the same rule by 46 cells, so the split was already there, and
the tile's new views only moved it across the line.

Trials
------

.. list-table::
   :header-rows: 1

   * - engine layout
     - SRAM 0 west / east
     - SRAM 1 west / east
     - finish setup SS
     - finish hold FF
     - target check
   * - 367106c
     - 301 / 162
     - 220 / 223
     - +20.1
     - +6.8
     - fail
   * - A: SRAM 0 at the west end of its columns, R0
     - 90 / 434
     - 260 / 160
     - +41.3
     - +7.5
     - fail, SRAM 0
   * - B: SRAM 1 at the west end of its columns, MY
     - 333 / 95
     - 0 / 426
     - +26.2
     - +7.1
     - pass

In trial A the wider channel drew SRAM 0's logic east, against its pin edge. In trial B every
SRAM keeps more than three quarters of its logic on its pin edge (SRAM 5 the least, 384 / 106),
and SRAM 1 now faces a 14.8 um channel of its own (x = 130.1 to 144.9 um).

We kept B. On its build, ``make check-flat-timing`` and ``make check-handoff-all`` passed::

    flat_timing SS: setup WNS 16.2 ps, TNS 0.0 ps, hold WNS 2.7 ps
    flat_timing FF: setup WNS 161.5 ps, TNS 0.0 ps, hold WNS 1.5 ps
    handoff ssa_engine liberty SS: PASS, 6558 arcs of 1639 ports within -4 to +4 ps; worst act_tdata[52] setup rise, difference +1.8 ps

The whole engine's flat hold at FF is +1.5 ps, on ``act_tdata[696]`` into the stream skid, the
input whose budget flat timing counts from the mean clock arrival over every register of the
engine. It was +6.8 ps on 367106c and 0.0 ps in release 1.0.1.

What was not run
----------------

The sign-off command did not run on trials A and B. Build B is the one that ``make signoff`` of
the release then rebuilt and signed off (``release_1_0_2.rst``).
