Release 1.6: held refill request
================================

The refill port set a bin's offered bit on every edge on which its request was
offered. A request of the previous pass that the router had answered but not
accepted by gather start was still offered in the new pass, set the bit again,
and made the bin owed before the new pass's request for it rose. Commit
e1eebdf sets the bit only in the first cycle of an offer (register
``offer_first``).

Tests
-----

Written from the interface, without the RTL (commit 382b12a). Before the mend
means release 1.5's refill port (ba1672b).

.. list-table::
   :header-rows: 1

   * - Test
     - Mended port
     - Before the mend
   * - unit ``held_past_pass``
     - pass
     - ``MISS held_past_pass edge 117: word 14 pushed (slot 0 447a0000) while no word is due``
   * - unit ``held_other_bin``
     - pass
     - ``MISS held_other_bin edge 305: word 52 pushed (slot 0 447a0000) while no word is due``
   * - top level ``stray_held_pass``, 12 and 16 bins
     - BENCH PASS
     - ``BENCH FAIL cycle 1653: rank beat 0 of 256: got 447a0000...`` (vertex base+0)
   * - top level ``stray_held_bin``, 12 and 16 bins
     - BENCH PASS
     - ``BENCH FAIL cycle 3949: rank beat 256 of 512: got 447a0000...`` (vertex base+1024)

In ``stray_held_bin`` the router accepts the old request 10 cycles after the
last spill beat rather than at once: the gather starts 3 cycles after that
beat, so a request accepted at once is gone before gather start and the port
of release 1.5 passes. The earlier stray-beat runs still fail on the port of
85e13d2 with their old cycle counts. Only seed 1 was run. ``make unit`` passes.

Layouts
-------

All from commit e1eebdf or later, at 8 threads. Slack is the layout's own, at
the flow's extraction (setup at SS, hold at FF); skew and insertion are the
own clock check's, on the routed netlist with its SPEF.

.. list-table::
   :header-rows: 1

   * - Tile
     - Final DEF
     - Setup (ps)
     - Hold (ps)
     - Skew / insertion (ps)
   * - 12-bin, LVT tree
     - c75f2ea4
     - +47.6
     - +8.1
     - 81.6 / 338.2, fails (limit 80)
   * - 12-bin, trial with the 16-bin trunk settings
     - not kept
     - +72.8
     - +8.4
     - 79.7 / 339.7
   * - 12-bin, trial with an SLVT tree (chosen)
     - not kept
     - +37.0
     - +9.5
     - 71.3 / 299.0
   * - 12-bin, SLVT tree at 3a6bb91
     - 4e045503
     - +37.0
     - +9.5
     - the trial's figures; own check not run on it
   * - 16-bin
     - 6985a974
     - +25.1
     - +9.6
     - 59.6 / 298.5
   * - 16-bin ECO (283 cells added, none moved)
     - af785c67
     - +23.4
     - +2.4
     - 59.6 / 298.5 before routing
   * - grade
     - 49a1c3ac
     - +54.4
     - +7.2
     - 53.3 / 300.9
   * - 12-bin ECO on the SLVT tree (254 cells added, none moved)
     - 50c7165f
     - +32.5
     - +8.5
     - see the own checks below
   * - compact
     - 8bc15969
     - +29.5
     - +9.8
     - 73.8 / 312.8

The 12-bin tile's SRAM pins were clocked at 256.6 ps at SS and its latest
register at 338.2 ps, which is 81.6 ps of skew. The first 12-bin ECO stopped at
the same figure in its clock check before routing (the start tile's tree). The
trunk settings moved the SRAMs only 3 ps later and left the registers where
they were. The SLVT tree, which the 16-bin tile has had since release 1.1 for
the same reason (insertion near 350 ps), took 39 ps off the registers' latest
arrival. Commit 3a6bb91 gives it to the 12-bin tile and its ECO, and states
the LVT tree in the grade's and the compact tile's settings, which source the
12-bin tile's.

The same commit makes the stamps hash every settings file that a tile's file
sources. Before it, a change to the 12-bin settings left the stages of the
ECO, the grade and the compact tile in place.

Two ECO layouts were first started side by side. Both rebuilt the shared
patched source folder of the ECOs at once, so both were stopped, the folder
was compared with a fresh copy (equal), their synthesis stamps were removed,
and they were run again.

At 88994d9 the compact tile, whose settings hash had changed with 3a6bb91, was
laid out again and gave 8bc15969 byte for byte, and the 12-bin ECO's final
DEF from the SLVT 12-bin layout (50c7165f, 254 cells added, none moved) was
found up to date by its stamps.

Sign-off
--------

Figure runs (``--only size,placement,routing,power,slack,exceptions,
constrained --record``) at fbebf98, recorded at eaf9f05:

.. list-table::
   :header-rows: 1

   * - Tile
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Wire (um)
   * - 16-bin
     - +36.4
     - +9.3
     - 125.8
     - 1,306,370
   * - compact
     - +45.6
     - +9.3
     - 104.1
     - 944,790

A whole run with both ``--release`` and ``--record`` stops at once ("CI and
releases compare figures with the record; write it in a run of your own").
No ``--release`` run of release 1.6 was made in this session, and no
configuration of it is signed off. The own checks, the views and the hand-off
read-back were not run on these layouts.

Open
----

* At 3a6bb91 the grade and the 16-bin ECO were laid out again with their new
  settings hashes and came out byte for byte equal (49a1c3ac, af785c67). The
  compact tile was not laid out again at that commit (expected equal, not
  seen). The 12-bin ECO on the SLVT 12-bin layout was running when the
  session landed, so it has no final DEF of release 1.6.
* Sign-off with ``--release``, own checks, views and read-back of all six.
* Figure runs of the 12-bin tile, the two ECO tiles and the grade.
* README, integration notes and results table for release 1.6.
