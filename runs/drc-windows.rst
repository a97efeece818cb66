DRC windows
===========

The drc check cuts the die into 53 x 11 windows of about 10 um and runs the
deck on 117 of them, drawn with a preference for the windows that hold the
most signal wire. ``--seed`` draws others. To reach more of the die, the drc
group ran again on the layout of commit ae74c5f with seeds 1 to 19, each with
its own ``--out``, three at a time on 4 cores each (18 to 22 minutes a run):

::

   signoff run signoff/pinto_gas.toml --only drc --seed N -j 4 --out build/drc/seedN

Every run passed (``PASS drc 3 of 3 items passed``), with no marker beyond the
13 rules that stock blocks break. ``scripts/drc_coverage.py`` then placed each
run's window cuts on the grid and merged the runs' markers. A cut holds every
shape that touches its window and a 0.6 um margin whole, and the nearest tap
cell wherever that stands, so the script takes the square whose window and
margin touch the most of the cut's shapes. It fails when two squares fit
equally, when the best one touches under 90% of the shapes, on a run folder
without cuts or without its violations file, and on an unparsed marker line
(seen on a cut with two equal clusters 280 um apart, on a folder with one cut
and no violations file, and on a marker line with a field missing). Its first
version placed a cut by its small shapes alone; it refused a cut over an SRAM,
where the tap outnumbered the window's own shapes, and was replaced. Both
versions gave the same 365 windows for seeds 0 to 14.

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
   * - seed 11
     - 8
     - 339
   * - seed 12
     - 12
     - 351
   * - seed 13
     - 9
     - 360
   * - seed 14
     - 5
     - 365
   * - seed 15
     - 8
     - 373
   * - seed 16
     - 5
     - 378
   * - seed 17
     - 6
     - 384
   * - seed 18
     - 6
     - 390
   * - seed 19
     - 7
     - 397

Twenty draws covered 397 of the 583 windows. The last ten added 5 to 12 each,
and the session ended the draws there, so the remaining 186 were left
unchecked. The map shows the drawn windows (#), north at the top. The centre
section and the pin channels between the bin buffers were drawn almost whole.
What was never drawn lies mostly over the SRAMs, where the block has its
straps and few signal wires, and at the die's west and east ends.

::

   ..##........#...#..#.#############.#.#..#.....#..##..
   ##..######...####.##.#############...#....#...######.
   ...####..##..#######################...#.#...#####.##
   #..######...######.################..#.#..########.#.
   ##.######..#.###########################...#.#####..#
   ##.#########################################.#####.##
   ...#####.#####.#.#################.#####...#..####...
   ..######..#.##...#################.#####...##.####.#.
   ...####.##......###################.#####..#.#####...
   ...#.##..........#################..##.#...#.##..#...
   #.##.##........#.....##############...##.#.#.##.#...#

Markers
-------

The deck marks rules that every stock block breaks as well, and the check
counts them without judging them. Over the twenty draws it found these
distinct markers, all in those 13 rules, and no other:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - GATE.S.1
     - 319
   * - LIG.LISD.S.7
     - 4,260
   * - LIG.S.4-5
     - 12,721
   * - M1.S.2
     - 12,918
   * - M4.S.3
     - 58
   * - M4.S.4
     - 46
   * - M4.S.5
     - 7,338
   * - M5.S.5
     - 2,836
   * - V0.S.1
     - 1,178
   * - V2.M3.AUX.2
     - 16,595
   * - V4.M5.AUX.2
     - 41,966
   * - V5.M6.AUX.2
     - 63,863
   * - V7.M8.AUX.2
     - 10,016

No marker of any other rule was found, so nothing was fixed in the flow. Each
run's places are in its drc/violations.txt, which is not kept in the
repository. Windows that were never drawn were not checked at all.

16-bin derivative
-----------------

The derivative's die has 708 windows, and each run of the drc check draws 142.
Its sign-off run s16b (seed 0) and four runs of ``signoff run --only drc
--seed N -j 3`` (seeds 1 to 4, side by side, 32 to 34 minutes each) all
passed. ``scripts/drc_coverage.py`` on the five:

::

   build/signoff/s16b/drc: 142 windows, 142 not drawn before, 142 of 708 so far, 78109 markers
   build/drc/b16_seed1/drc: 142 windows, 83 not drawn before, 225 of 708 so far, 80377 markers
   build/drc/b16_seed2/drc: 142 windows, 42 not drawn before, 267 of 708 so far, 81108 markers
   build/drc/b16_seed3/drc: 142 windows, 35 not drawn before, 302 of 708 so far, 77878 markers
   build/drc/b16_seed4/drc: 142 windows, 26 not drawn before, 328 of 708 so far, 77590 markers
   drc coverage: 328 of 708 windows drawn, 380 never drawn

Every marker lies in the 13 rules that stock blocks break too (GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1,
V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2), as in the 12-bin tile. As
there, each further draw adds fewer new windows, and the 380 windows never
drawn were not checked. An earlier attempt at three draws, started beside the
release runs, filled the disk and was stopped (release 1.1).


Release 1.2, the ECO layouts
----------------------------

Each ECO layout was drawn by the drc check of its sign-off run (seed 0) and by
further runs of ``scripts/drc_draws.sh``, which runs ``signoff run --only drc
--seed N -j 3`` (``-j 2`` for a few early ones), keeps the draw's windows in a
record with ``scripts/drc_coverage.py --record`` and then removes the draw's
folder, so that the disk does not fill. Every recorded run passed (``PASS drc
3 of 3 items passed``), with all markers in the same 13 stock rules as release
1.1's draws and none beyond.

The draws came in two rounds. The first ran beside the release runs and was
stopped whenever free memory fell under 7 GB, since two sign-off runs and two
draws side by side had run the machine out of memory once. The second ran
beside other sign-off runs, at most two draws at a time on 3 cores each, under
``nice -n 10`` and with an ``oom_score_adj`` of 800, so that the kernel would
end a draw before a sign-off run. No draw was started under 9 GB of available
memory, and the draws were stopped with ``kill -STOP`` on their process groups
under 6 GB and continued above 12 GB. The 16-bin ECO had one slot throughout,
and the 12-bin ECO the other until it reached 397 windows.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows drawn
     - Windows that hold added cells, drawn
   * - 12-bin ECO (final DEF 459f1b1a...)
     - 21: seed 0 (sign-off), 1 to 8, 40 to 42, 60 to 63, 80, 81 and 100 to
       102
     - 397 of 583 (68.1%), 382 after the first round
     - 40 of 40
   * - 16-bin ECO (final DEF 7b2243bb...)
     - 12: seed 0 (run release-1.2) and 1 to 11
     - 420 of 708 (59.3%), 302 after the first round
     - 32 of 35, 26 after the first round

::

   12-bin ECO, windows added by each draw in the order recorded:
   first round    117, 68, 38, 28, 18, 15, 15, 9, 8, 11, 7, 8, 8, 4, 8, 7, 5, 8
   second round   3, 7, 5 (seeds 100 to 102)
   16-bin ECO:
   first round    142, 83, 43, 34
   second round   26, 21, 15, 18, 12, 7, 11, 8 (seeds 4 to 11)

Seed 43 of the first round was started but never recorded. In the second
round a 12-bin draw took 22 to 24 minutes and a 16-bin draw 29 to 32 (1319 to
1409 s and 1724 to 1895 s by the check's own count). The times of seeds 4 and
100 (2169 and 1737 s) include 5.5 minutes in which they were stopped while the
test of the ECO stage's clock check ran.

Available memory fell under 6 GB once, near the end of the second round, and
16-bin seeds 12 and 13 were stopped. While they were stopped the kernel ended
seed 13's sign-off process to make room for another run's router, as the
``oom_score_adj`` intends. Seed 13 gave no verdict, so the round stopped there
after about three hours, and seed 12 was ended unfinished. Neither was
recorded.

The 12-bin ECO reached 397 windows (68.1%), the count of release 1.1's twenty
draws, and every window that holds an added cell was drawn. The 16-bin ECO
did not reach its target. It stands at 420 of 708 windows, 62 short of the 482
that 68% needs, and its last four draws added 7 to 12 windows each. Three of
its windows with added cells were never drawn: 22,9 (10 cells), 25,8 (3) and
25,9 (19), counted from the south-west corner in windows of about 10 um, as
``scripts/drc_coverage.py --added`` lists them. They hold 32 of the 270 added
cells and were not checked at the end of release 1.2. Outside the added cells
and the nets that were routed again, an ECO layout is release 1.1's, whose
draws are above.

In release 1.3 the 16-bin ECO was drawn on with the same script and memory
rules, beside the clean-clone release run of commit 7d75ee6 (seeds 14, 15,
22, 23, 26 and 42 to 44 recorded, 1975 to 2518 s each by the check's own
count). Every recorded run passed with markers in the same 13 stock rules.
It reached 488 of 708 windows (68.9%), and ``scripts/drc_coverage.py --added``
now finds all 35 windows with added cells drawn, the three above included:

::

   windows added by each draw in the order recorded (release 1.3):
   14: 11, 22: 7, 15: 11, 23: 7, 26: 11, 42: 7, 43: 5, 44: 9
   added cells: 270 in 35 windows, 35 of them drawn
   drc coverage: 488 of 708 windows drawn, 220 never drawn

Draws started but not recorded: seeds 16 and 24 (ended by the kernel for
memory), 17 and 25 (stopped to give the release run memory), 27 and 34 (ended
at 00:53, when the machine ran out of memory and every draw was stopped to keep
the release run), and 45, 60 and 70 (ended once the target was reached). The
220 windows never drawn were not checked.

Release 1.3, the 900 MHz grade
------------------------------

The grade's final layout (DEF 1a7c7320...) was drawn by its sign-off run with
``--record`` (seed 0) and by ``scripts/drc_draws.sh`` on 3 cores, one stream
beside the release runs and for a while a second. The draws ran under
``nice -n 10`` with an ``oom_score_adj`` of 800 or 900 and were stopped with
``kill -STOP`` under 6 GB of available memory. Two earlier draws (seeds 1 and 2)
of the grade's first sign-off layout (DEF 407b7bbd...) were set aside when the
layout changed, and are not counted.

Each recorded draw passed (``PASS drc 3 of 3 items passed``), with markers in
the stock rules only. A draw took 20 to 31 minutes on 3 cores (4 for seed 43)
beside the release runs (1170 to 1872 s by the check's own count).

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows drawn
   * - Grade (final DEF 1a7c7320...), first session
     - 10: seed 0 (sign-off), 1 to 8 and 43
     - 338 of 583 (58.0%)
   * - The same, second session
     - 22: the above and 9 to 12, 17 to 20, 30, 32, 33 and 50
     - 401 of 583 (68.8%)

::

   windows added by each draw in the order recorded:
   117, 73 (seed 0), 37, 33, 18, 15, 13, 13, 7, 12 (seed 43)

The first session of release 1.3 ended with the grade at 338 windows, 59
short of 68% (397). A second stream of draws started beside the first release
run had its first draw (seed 41) ended by the kernel for memory, as its
``oom_score_adj`` intends, with no verdict; draws still running at the end of
that session (seed 9) were stopped. Neither was recorded.

The second session drew on (seeds 9 to 12, 17 to 20, 30, 32, 33 and 50), two
to three at a time beside the clean-clone release run of commit 7d75ee6, under
the same memory rules; a stop now took a draw's KLayout processes too. Every
recorded run passed (``PASS drc 3 of 3 items passed``, 1399 to 3573 s by the
check's own count, the long ones while three sign-off runs shared the
machine). The grade reached 401 of 583 windows (68.8%):

::

   windows added by each draw in the order recorded (second session):
   9: 5, 17: 7, 10: 7, 18: 5, 11: 5, 19: 7, 12: 9, 20: 3, 30: 4, 32: 4, 50: 4, 33: 3

Draws that were started but not recorded: seeds 13 and 21 (ended at 00:53
when the machine ran out of memory and every draw was stopped to keep the
release run), 31 (ended by the kernel for memory), and 34, 51 and 80 (ended
once the grade had passed 68%, to give the 16-bin ECO's draws the cores).
Every marker of the recorded draws is in a rule that the sign-off command
counts as stock: the 13 of the other tiles and GATE.ACTIVE.S.4 (1 to 8 markers
a run), which the grade's cell mix breaks and the 800 MHz tiles' draws did
not. The 182 windows never drawn were not checked.

Compact tile
------------

The compact tile's die is cut into 45 x 11 = 495 windows, and a run of the drc
check draws 99 of them. Its layout (final DEF 07874a73...) was drawn with
``scripts/drc_draws.sh`` at 3 cores a draw, one or two at a time beside the
tile's own sign-off runs and the release run, and the sign-off command's own
draw (seed 0, from the ``--record`` run) was added to the record.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows drawn
   * - Compact tile (final DEF 07874a73...), during the release run
     - 7: seed 0 (sign-off), 1, 2, 3, 4, 20 and 21
     - 277 of 495 (56.0%)
   * - The same, after the release run
     - 19: the above and 5 to 10 and 22 to 27
     - 321 of 495 (64.8%)

::

   windows added by each draw in the order recorded:
   99 (seed 1), 68 (seed 0), 38 (seed 2), 29 (seed 20), 18 (seed 3), 15 (seed 4), 10 (seed 21),
   11 (seed 8), 3 (25), 5 (5), 4 (22), 1 (26), 3 (6), 2 (9), 1 (23), 5 (27), 6 (7), 1 (10), 2 (24)

Every recorded run passed (``PASS drc 3 of 3 items passed``, 1071 to 1412 s).
The last twelve draws ran four at a time on 3 cores each, alone on the machine
after release 1.4's CI, and added 44 windows between them; the draws favour
the windows with the most wire, so the rest, mostly over the SRAMs and at the
die's ends, come up rarely.
Its markers are in the 13 stock rules and GATE.ACTIVE.S.4, as in the grade.
Draws that were started but not recorded: the first attempts at seeds 1 and
4 (seed 1's run ended by the kernel for memory while a sign-off
and CI's trial runs shared the machine, and seed 4 stopped with it), and
the first attempts at seeds 4 and 21 in the later loops (stopped at 10:05 to
keep memory for the release run, after the kernel had already ended one of its
sign-off runs); both seeds were drawn again from 12:22, once only one release
sign-off was left. The compact tile stays at 321 windows, 16 short of 68%
(337); the 174 windows never drawn were not checked.
