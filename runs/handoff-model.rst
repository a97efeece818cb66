Hand-off model check (release 1.3)
==================================

Why
---

The grade's sign-off layout (run g7, final DEF 1a7c7320...) and the first
clean-clone run of release 1.3 (commit d646f37) failed the hand-off read-back
on one figure: its Liberty model read ``spill_ready``'s setup at SS 3.5 ps
better than flat timing, in both modes, against a tolerance of 2 ps
optimistic (106.33 ps of slack flat, 109.85 ps by the model).

What the paths showed
---------------------

Read in full, the worst path is ``spill_ready`` through its input buffer, two
full adders and an AND2 and a NOR3 to ``u_spill.idle``, and the model's path is
the input pin against the clock pin. Counted from the tile's pins, flat timing
gives an effective setup of 8.78 ps (data 252.69 ps, clock 267.25 ps, setup
23.34 ps), where the model's table gives 3.75 ps at the same slews. Most of the
5.0 ps is the model's table: timed in the writer's own way (the clock's and the
port's slew set on ideal ramps, the ports' delays at zero, one corner loaded),
the same netlist gives 12.21 ps at the table's first point, against the
table's 9.31 ps, and 2.90 to 2.95 ps more at every other point tried. The
falling input's table equals the timer's.

The timer's four worst rising paths from ``spill_ready`` explain the gap:

::

   12.21  u_spill.idle/D      ... _099882_/A _099882_/CON _099882_/SN _099883_/A ...
    9.31  u_spill.count[2]/D  ... _099882_/A _099882_/CON _099884_/CI _099884_/SN ...
    7.46  u_spill.spill_held/D
    5.97  u_spill.idle/D      ... _099882_/A _099882_/SN _099883_/A ...

The worst path leaves the full adder ``_099882_`` by its SN output through the
arc that the kit times from its own CON output. The model holds the second
path's 9.31 ps: its writer does not follow an arc from an output pin. At the first point of the tables, the
grade's other 1,939 setup and hold figures (570 inputs, rise and fall, setup
and hold where a path exists) equal the timer's within 0.01 ps, and its 1,524
clock-to-output figures equal the timer's once the derates are taken out (the
writer leaves them out of output arcs, where the reader applies them, and keeps
them in its check tables).

The change
----------

The views stage (``flow/14_views.tcl``) now ends with ``scripts/model_tables.tcl``,
in the session that wrote the model. It sets the ports' delays to zero and
times, at each of the 64 slew points of the tables (the clock's slew and each
port's own slew index), the worst setup and hold figure of each input and
edge, the way the writer defines them. A table that the timer finds more
constraining by over 0.05 ps at any point is replaced by the timer's figures.
The output arcs are timed at every clock slew and load index with the derates
at 1 and compared both ways; an optimistic output arc by over 0.25 ps (the
largest difference found was 0.10 ps), a table without a timer figure or a
timer figure without a table stops the stage. The check never makes a model
more optimistic.

The sweep also found tables of other ports that the writer gives lower than
the timer at large input slews only, with the first points equal: up to 3.9 ps
at the last index in the 12-bin tiles and the grade, up to 7.8 ps in the 16-bin
tiles (``edge_data[160]`` setup: 0.07, 0.28, 1.12, 3.93, 6.54, 7.61 and 7.75 ps
at input slews of 5 to 320 ps, the same at every clock slew). Their cause was
not traced. They are replaced too, so the release 1.3 models of all five
configurations differ from their earlier ones in those tables, always towards
more constraining.

.. list-table:: Views stage and read-back of each configuration (``make views handoff-check``, working build, commit 13ffa38)
   :header-rows: 1

   * - Configuration
     - Tables replaced, SS
     - Tables replaced, FF
     - Largest change (ps)
     - Model against flat timing in the read-back (ps)
   * - 12-bin tile
     - 40
     - 53
     - 3.28
     - -14.48 to +0.65
   * - 12-bin ECO
     - 39
     - 54
     - 3.28
     - -14.52 to +0.65
   * - 16-bin tile
     - 273
     - 292
     - 7.83
     - -11.34 to +0.32
   * - 16-bin ECO
     - 272
     - 292
     - 7.83
     - -11.35 to +0.33
   * - Grade
     - 107
     - 126
     - 3.88
     - -6.13 to +0.70

Results
-------

With the replaced tables the grade's read-back passes: ``spill_ready``'s setup
at SS reads 106.90 ps by the model against 106.33 ps flat (+0.57 ps), and the
west group's input setup, whose ``scan_in[2]`` table was replaced, moved from
2.81 to 5.70 ps pessimistic, within the 20 ps allowed. The read-back of every
configuration passes, 96 figures each (last column above, a negative figure
pessimistic; the 12- and 16-bin tiles' -14.5 and -11.3 ps are the setup of the
south inputs, where the writer times AO332 and OA332 arcs slower than
sign-off's timer, run handoff-readback).

Only the grade's ``spill_ready`` table at SS differed at the first point in
the two models that were compared point by point with a model written without
the check (the grade's at SS, all 1,940 tables at the first point, and the
16-bin tile's at SS, all points). The 16-bin tile's 273 replaced tables at SS
differ at the larger slews only.

``make model-tables-test`` runs the check on two bad copies of a tile's SS
model: one setup table lowered by 1 ps must be replaced by figures within
0.025 ps of the unchanged model (both are rounded to 0.01 ps), and one output
arc lowered by 1 ps must stop the check. On every configuration:

::

   PASS timing model check on a bad model (input): edge_cfg rise_constraint lowered by 1 ps was replaced, and equals the unchanged model within 0.02 ps
   PASS timing model check on a bad model (output): the check stopped on edge_ready's rise arc lowered by 1 ps

The check adds about 80 seconds a corner to the views stage.
