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
Each tile therefore takes a figure run, a commit of its rows, and then a
release run.

Second session (working build, 8 threads of layout pinned, sign-off at ``-j 3``
for figure runs and ``-j 4`` for release runs). Figure runs at 88994d9,
recorded at a70eb76 (12-bin) and 0309557 (16-bin ECO):

.. list-table::
   :header-rows: 1

   * - Tile
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Wire (um)
   * - 12-bin
     - +50.9
     - +8.4
     - 104.2
     - 1,033,410
   * - 16-bin ECO
     - +35.0
     - +3.5
     - 125.9
     - 1,315,110
   * - grade (at 5223f2c, recorded at d91b513)
     - +65.8
     - +7.0
     - 117.5
     - 1,043,900
   * - 12-bin ECO (at 5223f2c, recorded at d91b513)
     - +46.6
     - +8.4
     - 104.3
     - 1,040,550

Failed and stopped runs, all kept in this record:

* The first release run of the 16-bin tile (started beside two figure runs
  and the 16-bin tile's own checks) was ended by the kernel for memory after
  20 minutes: its sign-off process held 11.5 GB. The own checks' read-back,
  at a higher OOM score, was ended first.
* Figure runs of the grade and the 12-bin ECO, started as a third run at the
  highest OOM score beside two release runs, were ended by the kernel after
  42 and 4 minutes. Only two sign-off runs fit the machine's 47 GB at once.
  Both were run again later at 5223f2c, beside one release run, and
  finished.
* The first release run of the 12-bin tile (a70eb76) ended ``SIGNOFF FAIL``
  with 27 passed and drc and lvs failed: "1848688 wires, vias or pins of the
  database are missing from the GDS" and "1029736 cells differ between the
  GDS and the database". The run script called the sign-off command after
  ``make final`` only, which does not merge the GDS, so the GDS was the one
  merged from an earlier 12-bin layout; ``make views`` merged the new one
  during the run. The release run of the 16-bin ECO, started the same way,
  had failed lvs the same way ("2257647 wires ... missing"), and was stopped
  at 84 minutes in its drc. ``make signoff`` builds the views and the GDS
  before the command; later release runs were started only on a GDS merged
  from the present DEF (16-bin 16:05, compact 17:15, 12-bin 17:20).

Release runs (``signoff run --release -j 4``) on the present final DEFs:

.. list-table::
   :header-rows: 1

   * - Tile
     - Commit
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 16-bin
     - 5223f2c
     - SIGNOFF PASS, 29 passed
     - +36.4
     - +9.3
   * - compact
     - 5223f2c
     - SIGNOFF PASS, 30 passed (frozen and goals included)
     - +45.6
     - +9.3
   * - 12-bin
     - 5223f2c
     - SIGNOFF PASS, 29 passed
     - +50.9
     - +8.4

Own checks, views and hand-off read-back (``make views``, ``make
signoff-scripts``, ``make handoff-check``) on the present layouts:

.. list-table::
   :header-rows: 1

   * - Tile
     - Skew / insertion (ps)
     - SRAM lead at FF (ps)
     - Hold buffers
     - SLVT
     - Read-back
   * - 12-bin
     - 71.3 / 299.0
     - 19.8
     - 4.03%
     - 3.8%
     - PASS, 112 figures
   * - 16-bin
     - 59.6 / 298.5
     - 8.2
     - 3.89%
     - 2.9%
     - PASS, 112 figures
   * - 16-bin ECO
     - 63.1 / 302.6
     - 9.2
     - 3.90%
     - 2.9%
     - FAIL, 2 of 112
   * - compact
     - 73.8 / 312.8
     - 14.3
     - 4.16%
     - 1.7%
     - PASS, 112 figures
   * - grade
     - 53.3 / 300.9
     - 9.0
     - 4.89%
     - 3.8%
     - PASS, 112 figures
   * - 12-bin ECO
     - 71.5 / 299.1
     - 20.0
     - 4.03%
     - 3.8%
     - PASS, 112 figures

The 16-bin ECO's read-back fails on one figure in both modes: the south
edge's least input hold slack at FF is 7.03 ps in flat timing (``refill_data
[203]`` to ``u_refill.arrived_data[140]``), and the Liberty model gives 9.35 ps
(``refill_data[143]``), 2.32 ps optimistic against the 2.0 ps tolerance. The
views stage's table check compares setup and hold tables with the timer from
ideal ramps at the pins, and in this tile replaced setup tables only. The
cause was not traced in this run; run port-wire traces it to the pins' wires
and raises the models' input tables.

Open
----

Items open at the end of this run; run port-wire closes the first two.

* Release runs of the 12-bin ECO, the 16-bin ECO and the grade. Each needs
  its GDS merged from its present DEF (``make views`` has now done that for
  all three); the figure runs of all three are recorded.
* The 16-bin ECO's hand-off read-back fails on the south edge's input hold at
  FF (model 2.32 ps optimistic, above).
* No clean-clone release run and no CI run of the present commit beyond the
  landing's.
