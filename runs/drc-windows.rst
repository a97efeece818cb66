DRC windows
===========

The drc check cuts the die into 53 x 11 windows of about 10 um and runs the
deck on 117 of them, drawn with a preference for the windows that hold the
most signal wire. ``--seed`` draws others. To reach more of the die, the drc
group ran again on the layout of commit ae74c5f with seeds 1 to 10, each with
its own ``--out``, three at a time on 4 cores each (18 to 20 minutes a run):

::

   signoff run signoff/pinto_gas.toml --only drc --seed N -j 4 --out build/drc/seedN

Every run passed (``PASS drc 3 of 3 items passed``), with no marker beyond the
13 rules that stock blocks break. ``scripts/drc_coverage.py`` then placed each
run's window cuts on the grid, by the squares that hold most of each cut's
small shapes, and merged the runs' markers. It fails on a run folder without
cuts or without its violations file, on an unparsed marker line and on a cut
that it cannot place (seen on a folder with one cut and no violations file,
and on a marker line with a field missing).

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Windows drawn so far
   * - seed 0 (record6)
     - 117
     - 117
   * - seed 1
     - 69
     - 186
   * - seed 2
     - 37
     - 223
   * - seed 3
     - 29
     - 252
   * - seed 4
     - 18
     - 270
   * - seed 5
     - 14
     - 284
   * - seed 6
     - 13
     - 297
   * - seed 7
     - 12
     - 309
   * - seed 8
     - 7
     - 316
   * - seed 9
     - 9
     - 325
   * - seed 10
     - 6
     - 331

Eleven draws covered 331 of the 583 windows. Each new seed added fewer, so the
remaining 252 were left unchecked. The map shows the drawn windows (#), north
at the top. The centre section and the pin channels between the bin buffers
were all drawn; what was never drawn lies mostly over the SRAMs, where the
block has its straps and few signal wires, and at the die's west and east
ends.

::

   ...#........#......#.#############.#.#...............
   .#..#..##....####.##.#############........#....#...#.
   ...####...#..####################........#...#####..#
   ...######...#####..################.......###.####...
   .#.####.#....#########################.#...#.#####...
   ##..#######..##############################..#####...
   ...####...##.#...#################.#####...#..####...
   ...#####..#......#.###############..####...#..###..#.
   ...####..#.......#.################.#####....#####...
   ...#.##...........################..##.....#..#......
   #..#.#.........#.....############.....#....#..#......

Markers
-------

The deck marks rules that every stock block breaks as well, and the check
counts them without judging them. Over the eleven draws it found these
distinct markers, all in those 13 rules, and no other:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - GATE.S.1
     - 319
   * - LIG.LISD.S.7
     - 3,668
   * - LIG.S.4-5
     - 12,530
   * - M1.S.2
     - 12,730
   * - M4.S.3
     - 58
   * - M4.S.4
     - 46
   * - M4.S.5
     - 7,264
   * - M5.S.5
     - 2,810
   * - V0.S.1
     - 1,029
   * - V2.M3.AUX.2
     - 14,920
   * - V4.M5.AUX.2
     - 35,799
   * - V5.M6.AUX.2
     - 59,604
   * - V7.M8.AUX.2
     - 8,472

No marker of any other rule was found, so nothing was fixed in the flow. Each
run's places are in its drc/violations.txt, which is not kept in the
repository. Windows that were never drawn were not checked at all.
