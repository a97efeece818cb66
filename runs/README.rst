Runs
====

One row per run that reached a stage worth recording. Slacks are at the slow
corner in functional mode, hold at the fast corner, as the stage's own report
gives them (estimated wires before routing, extracted after). A record of each
run that decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router markers
     - Std-cell area (um2)
     - Record
   * - synth-16
     - 08070c9 (16 bins)
     - synthesis
     - -163 (ideal clock, fan-out wires)
     - -5,988
     -
     -
     -
     - 9,925
     - Sizing of NUM_BINS
   * - place-12
     - 921cd08
     - placement repair
     - +26.4
     - 0
     - -14.9 (ideal clock)
     -
     -
     - 10,700 after repair
     - Trial placement at 12 bins
   * - pass-1
     - 921cd08
     - final database, GDS
     - +72.6
     - 0
     - +6.2
     - 527 tracks on 512 gcell edges before the last passes, none short
     - 793
     - 10,941
     - First full pass
   * - floorplan-balance
     - 921cd08
     - ECO (trial folder)
     - +26.4
     - 0
     - +3.2
     - 309 tracks at first routing, 304 after repair
     - 0
     - 30,922 with macros
     - Bank pin edges and a balanced floorplan
   * - clock-trunk
     - 921cd08
     - final database (trial folder)
     - +25.0
     - 0
     - +2.9
     -
     -
     -
     - Clock trunk for the SRAMs
   * - final (signoff-3, signoff-4)
     - 921cd08, flow of 30fad53
     - GDS, views, full sign-off
     - +7.3 (sign-off, extracted)
     - 0
     - +5.5 (sign-off, FF)
     - 309 tracks at first routing, none left after repair
     - 0
     - 11,050
     - Final layout and full sign-off
   * - hold-after-routing (full5)
     - 921cd08, flow of this record's commit
     - GDS, full sign-off (``record`` failed on the old recorded slack)
     - +51.3 (sign-off, extracted)
     - 0
     - +9.5 (sign-off, FF)
     - 306 tracks on 303 gcell edges at the ECO's reroute, none short
     - 0
     - 10,923
     - Hold repair after routing
   * - record6
     - 921cd08, flow of ae74c5f, records of 6c1ed8c
     - full sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +51.3 (sign-off, extracted)
     - 0
     - +9.5 (sign-off, FF)
     -
     - 0
     - 10,923
     - Hold repair after routing (result); runs/signoff.csv
   * - bench-mutants
     - 921cd08, bench of 7b598b6
     - ``signoff run --only bench,mutants``: 29 of 30 mutants caught
     -
     -
     -
     -
     -
     -
     - Surviving mutants (tests/mutants/README.rst)
   * - handoff-readback
     - layout of ae74c5f
     - hand-off views read back: 96 port figures and the abstract pass
     -
     -
     -
     -
     -
     -
     - Hand-off read-back
   * - drc seeds 1 to 19
     - layout of ae74c5f
     - ``signoff run --only drc --seed N``: every run PASS
     -
     -
     -
     -
     - 0 beyond a stock block's
     -
     - DRC windows
   * - release (release-1.0)
     - 921cd08, commit 461bb07, clean clone
     - ``make signoff`` and ``signoff run --release``: SIGNOFF PASS, 28 passed
     - +51.3 (sign-off, extracted)
     - 0
     - +9.5 (sign-off, FF)
     -
     - 0
     - 10,923
     - Release 1.0
   * - synth-16bin
     - 921cd08 with ``PINTO_GAS_NUM_BINS`` = 16
     - synthesis
     - -150 (ideal clock, fan-out wires)
     - -13,281
     -
     -
     -
     - 9,886
     - 16-bin derivative (outline)
   * - 16bin-lvt
     - same, flow of 9e5894b
     - final database, GDS, own clock scripts
     - +39.7 (ECO, extracted)
     - 0
     - +8.9 (ECO, FF)
     -
     - 0
     -
     - 16-bin derivative (first layout, insertion 343.7 ps)
   * - 16bin-slvt (s16b)
     - same, flow of 95044db
     - full sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +42.0 (sign-off, extracted)
     - 0
     - +7.5 (sign-off, FF)
     - 326 tracks on 323 gcell edges at first routing, 452 on 444 after repair, all with free tracks
     - 0
     - 12,501
     - 16-bin derivative (SLVT tree, insertion 303.6 ps)
   * - bench-record (r12)
     - 921cd08, bench of this record's commit
     - ``signoff run --only bench --record`` on the 12-bin tile
     -
     -
     -
     -
     -
     -
     - runs/signoff.csv (gather 3.9922, rank 1.0)
   * - ci (release-1.1)
     - commit 345404f, clean clone
     - ``.ci/run`` with no ``HOME``: 14 passed, 0 failed, 14 min 56 s
     -
     -
     -
     -
     -
     -
     - Release 1.1
   * - release (release-1.1)
     - 921cd08, commit 345404f, clean clone
     - ``make signoff`` and ``signoff run --release`` for both tiles: SIGNOFF PASS, 28 passed each
     - +51.3 (12-bin), +42.0 (16-bin), sign-off, extracted
     - 0
     - +9.5 (12-bin), +7.5 (16-bin), sign-off, FF
     -
     - 0
     - 10,923 and 12,501
     - Release 1.1
   * - drc-16bin seeds 1 to 3
     - layout of 95044db
     - ``signoff run --only drc --seed N``, three side by side: stopped when the disk filled, none finished
     -
     -
     -
     -
     -
     -
     - Release 1.1 (not run)
   * - drc-16bin seeds 1 to 4
     - layout of 95044db
     - ``signoff run --only drc --seed N -j 3``, four side by side: every run PASS
     -
     -
     -
     -
     - 0 beyond a stock block's
     -
     - DRC windows (328 of 708 with seed 0)
   * - eco-v1 (both tiles)
     - 7925d3d, changed RTL
     - ECO stage with the mask ahead of the rank register, routed
     - +8.2 (12-bin), +2.2 (16-bin), the stage's extraction
     - 0
     - +9.6, +7.8
     -
     -
     -
     - Vertex count ECO (mask moved behind the register)
   * - eco-v2 (both tiles)
     - 7925d3d, changed RTL
     - ECO stage with the mask behind the rank register and direct scan hops
     - +15.9 (12-bin), +28.5 (16-bin), the stage's extraction
     - 0
     - +9.6, +7.8
     -
     -
     -
     - Vertex count ECO (a long hop loaded a bank register's QN net)
   * - eco-v3 (both tiles)
     - c444d4f, changed RTL
     - ECO stage with buffered hops; sign-off of the 12-bin tile with release 1.1's bench
     - +51.3 (12-bin, sign-off), +28.5 (16-bin, the stage's extraction)
     - 0
     - +9.0 (12-bin, sign-off), +7.8
     - 0
     - 0
     - 10,960
     - Vertex count ECO; the 16-bin tile's chain 0 broke at its hold buffer
   * - equiv-placed (both tiles)
     - changed RTL: the first version with the mask ahead of the rank register (12-bin), the third version (16-bin); neither is the released placed ECO
     - ``signoff run --only equiv,rtl -D stage=15_eco_placed``
     -
     -
     -
     -
     -
     -
     - Vertex count ECO: equiv PASS (155 s, 175 s), rtl PASS (361 s, 425 s); review row VC-5
   * - eco-record (both tiles)
     - b670fc4, changed RTL
     - ``signoff run --record`` on bench, size, placement, slack, power, routing, parasitics, frozen, exceptions, constrained and goals: all PASS
     - +51.3 (12-bin), +42.0 (16-bin), sign-off
     - 0
     - +9.0, +7.5, sign-off, FF
     -
     - 0
     - 10,960 and 12,538
     - Vertex count ECO
   * - ci (release 1.2 candidate)
     - commit d07c3e4, clean clone
     - ``.ci/run`` with no ``HOME``: 15 passed, 0 failed, 13 min 32 s
     -
     -
     -
     -
     -
     -
     - Release 1.2
   * - release (release-1.2)
     - commit 629466c, clean clone
     - ``make TILE=... signoff SIGNOFF_FLAGS="--release -j 6"`` for the four configurations, two streams: SIGNOFF PASS, 28 or 29 passed each
     - +51.3, +51.3, +42.0, +42.0 (12-bin, 12-bin ECO, 16-bin, 16-bin ECO), sign-off
     - 0
     - +9.5, +9.0, +7.5, +7.5, sign-off, FF
     -
     - 0
     - 10,923, 10,960, 12,501 and 12,538
     - Release 1.2
   * - drc-eco draws
     - ECO layouts 459f1b1a... and 7b2243bb...
     - ``scripts/drc_draws.sh``, one or two at a time beside the release runs: every run PASS
     -
     -
     -
     -
     - 0 beyond a stock block's
     -
     - DRC windows (382 of 583 and 302 of 708)
   * - g0 (speed grade)
     - release 1.2's 12-bin ECO layout, read at 1.111 ns
     - ``scripts/path_classes.tcl`` with ``PERIOD=1111`` on the routed layout
     - -103.3 (flow's extraction)
     -
     -
     -
     -
     -
     - Speed grade at 900 MHz
   * - g1 to g5 (speed grade)
     - release 1.2 (g3 to g5 with the patch of commit 9a9b935)
     - placement, and routing for g1, g2 and g5; g1 sign-off slack, electrical, sdc and clocks: PASS
     - +21.3 to -35.4 placed, +1.2 to +71.0 routed
     -
     - +3.2 (g1, sign-off)
     -
     -
     -
     - Speed grade at 900 MHz
   * - g6 (speed grade)
     - release 1.2, flow of 9f6b865
     - full sign-off: SIGNOFF PASS, 29 passed; own clock check FAIL (skew 82.3 ps)
     - +74.6 (sign-off)
     - 0
     - +9.3 (sign-off, FF)
     -
     - 0
     - 11,186
     - Speed grade at 900 MHz
   * - g7 (speed grade)
     - release 1.2, flow of 60078e6
     - full sign-off with ``--record``: SIGNOFF PASS, 29 passed; own checks PASS but the hand-off read-back (model 3.5 ps optimistic)
     - +105.8 (sign-off)
     - 0
     - +7.5 (sign-off, FF)
     -
     - 0
     - 11,199
     - Speed grade at 900 MHz; runs/signoff.csv
   * - handoff-model
     - release 1.3 layouts, views stage of commit 13ffa38
     - ``make views handoff-check model-tables-test`` on the five configurations: the grade's read-back passes (``spill_ready`` setup at SS +0.57 ps against flat, was +3.52); 40 to 292 tables a corner replaced by the timer's, up to 7.83 ps more constraining; both bad-model cases PASS on all five
     -
     -
     -
     -
     -
     -
     - Hand-off model check (release 1.3)
   * - ci (release-1.3)
     - commit d646f37, clean clone
     - ``.ci/run`` with no ``HOME``: 21 passed, 0 failed, 16 min 36 s
     -
     -
     -
     -
     -
     -
     - Release 1.3
   * - release (release-1.3)
     - commit d646f37, clean clone
     - ``make signoff`` with ``signoff run --release`` for the five configurations: SIGNOFF PASS each; own checks pass but the grade's hand-off read-back
     - +51.3, +51.3, +42.0, +42.0 (800 MHz tiles), +105.8 (grade), sign-off, extracted
     - 0
     - +9.5, +9.0, +7.5, +7.5, +7.5 (grade), sign-off, FF
     -
     - 0
     - 10,923, 10,960, 12,501, 12,538 and 11,199
     - Release 1.3
   * - ci (release-1.3, 7d75ee6)
     - commit 7d75ee6, clean clone
     - ``.ci/run`` with no ``HOME``: 21 passed, 0 failed, 23 min 51 s on a shared machine
     -
     -
     -
     -
     -
     -
     - Release 1.3
   * - release (release-1.3, 7d75ee6)
     - commit 7d75ee6, clean clone
     - ``make signoff`` with ``signoff run --release`` for the five configurations: SIGNOFF PASS each, every own check and the hand-off read-back pass (the 12-bin ECO's first run was killed for memory and run again)
     - +51.3, +51.3, +42.0, +42.0 (800 MHz tiles), +105.8 (grade), sign-off, extracted
     - 0
     - +9.5, +9.0, +7.5, +7.5, +7.5 (grade), sign-off, FF
     -
     - 0
     - 10,923, 10,960, 12,501, 12,538 and 11,199
     - Release 1.3
   * - drc draws (release 1.3, second session)
     - grade 1a7c7320..., 16-bin ECO 7b2243bb...
     - ``scripts/drc_draws.sh`` beside the release run of 7d75ee6: every recorded run PASS; grade 401 of 583 windows (68.8%), 16-bin ECO 488 of 708 (68.9%, all 35 windows with added cells)
     -
     -
     -
     -
     - 0 beyond a stock block's
     -
     - DRC windows
   * - drc-grade draws
     - grade layout 1a7c7320...
     - ``scripts/drc_draws.sh``, one or two at a time beside the release runs: every recorded run PASS
     -
     -
     -
     -
     - 0 beyond a stock block's
     -
     - DRC windows (the grade)
   * - compact-A
     - release 1.2's RTL (patch), commit a091050 less the placement guides
     - final database
     - +27.3 placed, +36.5 routed
     - 0
     - +2.0
     - 728 tracks on 702 gcell edges, none short
     - 0
     - 10,470 after repair
     - Compact derivative
   * - compact-B
     - release 1.2's RTL (patch), commit a091050
     - sign-off
     - +26.0 placed, +56.7 routed, +73.8 sign-off
     - 0
     - +5.5
     - 646 tracks on 580 gcell edges, none short
     - 0
     - 10,917 final
     - Compact derivative (chosen)
   * - compact-C
     - a091050 with a 443.880 um core
     - final database
     - +52.5 placed, +37.0 routed
     - 0
     - +8.3
     - 703 tracks on 682 gcell edges, none short
     - 0
     - 10,472 after repair
     - Compact derivative
   * - release (release-1.4, 89293a3)
     - commit 89293a3, clean clone
     - ``scripts/release_run.sh`` with ``--release -j 5``, six configurations: SIGNOFF PASS each, every own check and the hand-off read-back pass (the grade's first sign-off was killed for memory and run again)
     - +51.3, +51.3, +42.0, +42.0, +105.8 (grade), +73.8 (compact), sign-off, extracted
     - 0
     - +9.5, +9.0, +7.5, +7.5, +7.5, +5.5 (compact), sign-off, FF
     -
     - 0
     - 10,923, 10,960, 12,501, 12,538, 11,199 and 10,917
     - Release 1.4
   * - ci (release-1.4, 89293a3)
     - commit 89293a3, clean clone
     - ``.ci/run`` with no ``HOME``: 32 passed, 0 failed, 10 min 39 s alone (a first run failed two mutant compiles on a full disk)
     -
     -
     -
     -
     -
     -
     - Release 1.4
   * - drc draws (compact)
     - compact 07874a73...
     - ``scripts/drc_draws.sh``, 19 draws: every recorded run PASS; 321 of 495 windows (64.8%), 16 short of 68%
     -
     -
     -
     -
     - 0 beyond a stock block's
     -
     - DRC windows (compact tile)
   * - layout-1.5-placer (release-1.5)
     - beb4e97
     - final database of the 12-bin and 16-bin tiles with the pin placer: 1,497 pin lines of the 12-bin PINS section moved, so discarded
     - +34.0 (12-bin), flow's extraction
     - 0
     - +1.8
     -
     - 0
     -
     - Release 1.5
   * - layout-1.5 (release-1.5)
     - eb4e9c8 to 18857a6
     - final databases of all six with release 1.1's pins; ECO tiles 252 and 278 cells added, none moved; 12-bin ECO skew 82.8 ps before the leaf-parent choice, 76.7 after
     - +21.4, +21.4, +44.0, +36.0, +93.7 (grade), +57.9 (compact), flow's extraction
     - 0
     - +9.1, +9.2, +9.7, +9.6, +8.0, +9.7
     -
     - 0
     -
     - Release 1.5
   * - clock-trunk-16 (release-1.5)
     - 1bf4d5e, scratch folder
     - clock tree stage of the 16-bin tile from its placement, nine trunk variants: latest SRAM pin's lead on the register mean at FF from -23.7 to +6.3 ps (+6.3 taken)
     -
     -
     -
     -
     -
     -
     - Release 1.5, section 16-bin SRAM clock trunk
   * - layout-1.5-16bin (release-1.5)
     - 0956d19 and d7bf7e4
     - final databases of the 16-bin tile (SRAM lead 12.0 ps or more, skew 62.3 ps) and its ECO (273 cells added, none moved); the other four laid out again, byte for byte equal
     - +58.8, +59.3, flow's extraction
     - 0
     - +6.7, +6.7
     -
     - 0
     -
     - Release 1.5
   * - signoff (release-1.5)
     - 3be6f6c and 2724e1d, working build
     - sign-off with ``--release``: SIGNOFF PASS for the 12-bin tile (29), the 16-bin tile (29) and the 12-bin ECO (30); own checks and read-back pass but the 16-bin tile's SRAM clock lead (-4.2 ps at FF); the grade, the 16-bin ECO and the compact tile not finished
     - +38.9, +58.8, +38.9, sign-off, extracted
     - 0
     - +9.2, +7.6, +4.3, sign-off, FF
     -
     - 0
     - 10,848, 12,546 and 10,884
     - Release 1.5
   * - signoff-2 (release-1.5)
     - 1bf4d5e, 5d8e485, a885df8 and 6a8295d, working build
     - sign-off with ``--release``: SIGNOFF PASS for the compact tile (30), the grade (30), the 16-bin ECO (30) and the 16-bin tile's second layout (29); own checks and read-back pass on all four; three sign-off runs ended by the kernel for memory and run again
     - +76.1, +97.6, +74.8, +74.8, sign-off, extracted
     - 0
     - +9.3, +7.4, +2.2, +2.0, sign-off, FF
     -
     - 0
     - 10,932, 11,177, 12,631 and 12,595
     - Release 1.5
   * - layout-1.6 (release-1.6)
     - e1eebdf and 3a6bb91
     - final databases of the 16-bin tile, its ECO (283 cells added, none moved), the grade and the compact tile; the 12-bin tile's LVT tree failed the own skew check (81.6 ps), two trials chose an SLVT tree (71.3 ps)
     - +25.1, +23.4, +54.4, +29.5, flow's extraction
     - 0
     - +9.6, +2.4, +7.2, +9.8
     -
     - 0
     -
     - Release 1.6
   * - fig-1.6 (release-1.6)
     - fbebf98, working build
     - figure checks of the sign-off command with ``--record`` for the 16-bin and the compact tile; no ``--release`` run
     - +36.4, +45.6, sign-off, extracted
     - 0
     - +9.3, +9.3, sign-off, FF
     -
     -
     - 12,469 and 10,870
     - Release 1.6
   * - fig-1.6b (release-1.6)
     - 88994d9, working build
     - figure checks with ``--record`` for the 12-bin tile and the 16-bin ECO; those of the grade and the 12-bin ECO were ended by the kernel for memory as a third run
     - +50.9, +35.0, sign-off, extracted
     - 0
     - +8.4, +3.5, sign-off, FF
     -
     -
     - 10,847 and 12,506
     - Release 1.6
   * - release-1.6-gds (release-1.6)
     - a70eb76 and 0309557, working build
     - ``--release`` runs of the 12-bin tile and the 16-bin ECO on GDS files merged from earlier layouts: SIGNOFF FAIL (drc, lvs: the GDS and the DEF differ), the second stopped; the 16-bin tile's first run ended by the kernel for memory
     -
     -
     -
     -
     -
     -
     - Release 1.6
   * - fig-1.6c (release-1.6)
     - 5223f2c, working build
     - figure checks with ``--record`` for the grade and the 12-bin ECO, run again beside one release run
     - +65.8, +46.6, sign-off, extracted
     - 0
     - +7.0, +8.4, sign-off, FF
     -
     -
     - 11,104 and 10,883
     - Release 1.6
   * - release-1.6 (release-1.6)
     - 5223f2c, working build
     - ``--release`` runs of the 12-bin tile, the 16-bin tile and the compact tile on GDS files merged from their present DEFs: SIGNOFF PASS (29, 29 and 30 checks); own checks and read-back of five tiles, the 16-bin ECO's read-back fails on one hold figure
     - +50.9, +36.4, +45.6, sign-off, extracted
     - 0
     - +8.4, +9.3, +9.3, sign-off, FF
     -
     - 0
     - 10,847, 12,469 and 10,870
     - Release 1.6
   * - port-wire (port-wire)
     - 8e90245, build started empty
     - every configuration laid out again from committed files (final DEFs as in release-1.6); hand-off models' input tables raised for the pins' wires; read-back passes on all six; ``--release`` runs of all six: SIGNOFF PASS
     - +50.9, +36.4, +46.6, +35.0, +65.8, +45.6, sign-off, extracted
     - 0
     - +8.4, +9.3, +8.4, +3.5, +7.0, +9.3, sign-off, FF
     -
     - 0
     - 10,847, 12,469, 10,883, 12,506, 11,104 and 10,870
     - Release 1.6
   * - make-lock (make-lock)
     - 4067ab4, clean clone
     - ``make -j2 signoff`` with ``--release`` over all six configurations as one command, exit 0 (11,791 s): SIGNOFF PASS on all six, every own check and read-back passing, final DEFs as in release-1.6; the tile lock and its test
     - +50.9, +36.4, +46.6, +35.0, +65.8, +45.6, sign-off, extracted
     - 0
     - +8.4, +9.3, +8.4, +3.5, +7.0, +9.3, sign-off, FF
     -
     - 0
     - 10,847, 12,469, 10,883, 12,506, 11,104 and 10,870
     - Tile lock (make-lock)
