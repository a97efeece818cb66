Release 1.3
===========

Release 1.3 is commit 7d75ee6. It holds release 1.1's two tiles, release 1.2's
two ECO tiles, with their layouts unchanged, and the 900 MHz grade
``pinto_gas_900``; against the first release run below (commit d646f37) it
changes the views stage only, which now checks each Liberty model's tables
against the timer and replaces those that the writer got optimistic (run
handoff-model). A clean clone of 7d75ee6, outside the project's folder and with
an empty build/, ran ``make TILE=... final`` and then ``make TILE=... signoff
SIGNOFF_FLAGS="--release -j 5"`` for each of the five configurations. Each
``make signoff`` builds the views, runs the sign-off command with the release
bars, then every own check and the hand-off read-back. A second clean clone of
the same commit ran CI (``.ci/run`` with no ``HOME``) once the 16-bin stream
had ended. Later commits change records and documents only.

Layouts
-------

In the clean clone of 7d75ee6 the synthesized netlists and final DEFs hash as
in the first run (table in the next section): 12-bin netlist ba4ef0c1... and
DEF 60ad25ad..., 16-bin 489519a5... and 088cf326..., 12-bin ECO DEF
459f1b1a..., 16-bin ECO DEF 7b2243bb..., grade 207c5344... and 1a7c7320....

Runs of commit 7d75ee6
----------------------

The run began as two streams side by side at 22:01: the grade, the 12-bin tile
and its ECO; and the 16-bin tile and its ECO. They shared the machine with the views
and read-back of the working build until about 22:45 and with two to four drc
draws (stopped under 6 GB of available memory, all ended at 00:53 when memory
ran out, two again from 01:20), and ran about twice as long as the first run. To finish sooner, the first stream's loop was ended once the 12-bin
tile's ``make signoff`` had started (that make ran on; its end time and verdict
are read from its log), and the 12-bin ECO was started beside it. With three
sign-off runs side by side the machine ran out of memory, and the kernel ended
the 12-bin ECO's sign-off process, which had been given the higher OOM score
for that case (``make`` exit 2, the sign-off command killed, no verdict). It
was run again, alone beside one other, once the 12-bin tile's run had ended.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make TILE=pinto_gas_900 final``
     - 11 min 26 s
     - exit 0; builds the 12-bin tile's final layout first, for the pins
   * - ``make TILE=pinto_gas_900 signoff SIGNOFF_FLAGS="--release -j 5"``
     - 133 min 51 s, with the views of the 12-bin tile and its ECO that the
       grade's views are compared with
     - exit 0; SIGNOFF PASS, 29 passed (frozen included); every own check and
       the hand-off read-back pass; LEF compare PASS
   * - ``make TILE=pinto_gas final``
     - 8 s (built for the grade's pins)
     - exit 0
   * - ``make TILE=pinto_gas signoff SIGNOFF_FLAGS="--release -j 5"``
     - 00:27 to 01:51
     - SIGNOFF PASS, 28 passed; every own check and the hand-off read-back
       pass; exit status not kept (see above), no FAIL line in the log
   * - ``make TILE=pinto_gas_eco final``
     - 16 s
     - exit 0
   * - ``make TILE=pinto_gas_eco signoff SIGNOFF_FLAGS="--release -j 5"``
     - 48 min 20 s
     - exit 2: the sign-off command was killed for memory (no verdict); the own
       checks that ran after it passed
   * - the same, again
     - 50 min 48 s (01:51 to 02:42)
     - exit 0; SIGNOFF PASS, 29 passed (frozen included); every own check and
       the hand-off read-back pass; LEF equal to release 1.1's
   * - ``make TILE=pinto_gas_16bin final``
     - 7 min 7 s
     - exit 0
   * - ``make TILE=pinto_gas_16bin signoff SIGNOFF_FLAGS="--release -j 5"``
     - 117 min 58 s
     - exit 0; SIGNOFF PASS, 28 passed; every own check and the hand-off
       read-back pass
   * - ``make TILE=pinto_gas_16bin_eco final``
     - 3 min 31 s
     - exit 0
   * - ``make TILE=pinto_gas_16bin_eco signoff SIGNOFF_FLAGS="--release -j 5"``
     - 111 min 10 s
     - exit 0; SIGNOFF PASS, 29 passed (frozen included); every own check and
       the hand-off read-back pass
   * - ``.ci/run`` on a clean clone of 7d75ee6, no ``HOME``
     - 23 min 51 s, beside the 12-bin ECO's sign-off and two drc draws
     - exit 0; 21 passed, 0 failed; the grade's function checks and its layout
       through placement with the floorplan check, equivalence and early
       sign-off included

Verdict lines of 7d75ee6
------------------------

::

   SIGNOFF PASS pinto_gas_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_16bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_16bin_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

CI took longer than the first run's 16 min 36 s because the machine was
shared; it was not timed alone at this commit.

The record check passed in all five (18 of 18 figures within 2% of
runs/signoff.csv), and so did the goals. The sign-off figures equal the first
run's (worst setup at SS +51.3, +42.0,
+42.0 and +105.8 ps, hold at FF +9.5, +7.5, +7.5 and +7.5 ps for the 12-bin
and 16-bin tiles, the 16-bin ECO and the grade). The grade's own checks and
read-back in the clean clone:

::

   PASS clock skew 77.5 ps (limit 80), insertion delay 329.0 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 9.8 ps ahead of the register mean (g_bin[7].u_buffer.memory.macro/clk, func fast), at most 77.5 ps ahead of the latest register (g_bin[3].u_buffer.memory.macro/clk, func slow, limit 80)
   PASS hold buffers 5.56% of the standard-cell area (8448 cells, 622.8 of 11199.0 um2; limit 10%)
   PASS SLVT 5.9% of the standard cells (4441 of 75670; limit 28%)
   PASS threshold voltage: 0 RVT cells on the 862 setup paths within 100 ps of the worst (106.3 ps); SLVT 4441 cells, by class in build/pinto_gas_900/be/signoff/slvt_classes.tsv
   PASS scan shift: 16 chains of 802 to 803 flops return their patterns, all 12835 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass
   LEF compare: PASS (build/pinto_gas_900/be/handoff/pinto_gas.lef against build/pinto_gas_eco/be/handoff/pinto_gas.lef)
   Hand-off read-back: PASS, 96 figures within tolerance of the flat timing
   Abstract check: PASS, 1036 signal pins and 2 supply pins against build/pinto_gas_900/be/handoff/pinto_gas.gds

First release run, commit d646f37
---------------------------------

The first release run was of commit d646f37, which holds release 1.1's two tiles, release 1.2's
two ECO tiles, unchanged, and the 900 MHz grade ``pinto_gas_900``. A clean
clone of it, outside the project's folder and with an empty build/, ran ``make
TILE=... final`` and then ``make TILE=... signoff SIGNOFF_FLAGS="--release -j
6"`` for each of the five configurations, in two streams side by side: the
grade, the 12-bin tile and its ECO; and the 16-bin tile and its ECO. Each
``make signoff`` builds the views, runs the sign-off command with the release
bars, then every own check and the hand-off read-back. A second clean clone of
the same commit ran CI (``.ci/run`` with no ``HOME``) once the second stream
had ended.

Layouts of d646f37
~~~~~~~~~~~~~~~~~~

Release 1.1's and 1.2's layouts are rebuilt byte for byte, and so is the
grade's layout of the working build:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 in the clean clone
     - Against
   * - 12-bin synthesized netlist
     - ba4ef0c1...
     - releases 1.0 to 1.2, equal
   * - 12-bin final DEF
     - 60ad25ad...
     - releases 1.0 to 1.2, equal
   * - 16-bin synthesized netlist
     - 489519a5...
     - releases 1.1 and 1.2, equal
   * - 16-bin final DEF
     - 088cf326...
     - releases 1.1 and 1.2, equal
   * - 12-bin ECO final DEF
     - 459f1b1a...
     - release 1.2, equal
   * - 16-bin ECO final DEF
     - 7b2243bb...
     - release 1.2, equal
   * - Grade synthesized netlist
     - 207c5344...
     - the working build, equal
   * - Grade final DEF
     - 1a7c7320...
     - the working build (run speed-grade-900, g7), equal

Runs of d646f37
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make TILE=pinto_gas_900 final``
     - 5 min 11 s
     - exit 0; this builds the 12-bin tile's final layout first, for the pins
   * - ``make TILE=pinto_gas_900 signoff SIGNOFF_FLAGS="--release -j 6"``
     - 70 min 46 s, with the views of the 12-bin tile and its ECO that the
       grade's views are compared with
     - exit 2; SIGNOFF PASS, 29 passed (frozen included); every own check
       passes but the hand-off read-back (2 of 96 figures); LEF compare PASS
   * - ``make TILE=pinto_gas final``
     - 6 s (built for the grade's pins)
     - exit 0
   * - ``make TILE=pinto_gas signoff SIGNOFF_FLAGS="--release -j 6"``
     - 47 min 45 s
     - exit 0; SIGNOFF PASS, 28 passed; every own check and the hand-off
       read-back pass
   * - ``make TILE=pinto_gas_eco final``
     - 15 s (its start and views were built for the grade)
     - exit 0
   * - ``make TILE=pinto_gas_eco signoff SIGNOFF_FLAGS="--release -j 6"``
     - 53 min 10 s
     - exit 0; SIGNOFF PASS, 29 passed (frozen included); every own check and
       the hand-off read-back pass; LEF equal to release 1.1's
   * - ``make TILE=pinto_gas_16bin final``
     - 3 min 16 s
     - exit 0
   * - ``make TILE=pinto_gas_16bin signoff SIGNOFF_FLAGS="--release -j 6"``
     - 60 min 19 s
     - exit 0; SIGNOFF PASS, 28 passed; every own check and the hand-off
       read-back pass
   * - ``make TILE=pinto_gas_16bin_eco final``
     - 2 min 42 s
     - exit 0
   * - ``make TILE=pinto_gas_16bin_eco signoff SIGNOFF_FLAGS="--release -j 6"``
     - 67 min 7 s
     - exit 0; SIGNOFF PASS, 29 passed (frozen included); every own check and
       the hand-off read-back pass
   * - ``.ci/run`` on a clean clone of d646f37, no ``HOME``
     - 16 min 36 s
     - 21 passed, 0 failed; the grade's function checks and its layout
       through placement with the floorplan check, equivalence and early
       sign-off included

The two streams started at 18:14. The 16-bin stream ended at 20:28 and CI then
ran until 20:44; the other stream ended at 21:12. They ran beside one or
two drc draws of the grade, which were stopped under 6 GB of available memory;
the kernel ended one of them (grade seed 41) for memory, and no sign-off run
was touched.

Verdict lines of d646f37
~~~~~~~~~~~~~~~~~~~~~~~~

::

   SIGNOFF PASS pinto_gas_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_16bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_16bin_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a folder outside the project's, and
passes in the project's folder. The record check passed in all five (18 of 18
figures within 2% of runs/signoff.csv), and so did the goals. The grade's own
checks in the clean clone:

::

   PASS clock skew 77.5 ps (limit 80), insertion delay 329.0 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 9.8 ps ahead of the register mean (g_bin[7].u_buffer.memory.macro/clk, func fast), at most 77.5 ps ahead of the latest register (g_bin[3].u_buffer.memory.macro/clk, func slow, limit 80)
   PASS hold buffers 5.56% of the standard-cell area (8448 cells, 622.8 of 11199.0 um2; limit 10%)
   PASS SLVT 5.9% of the standard cells (4441 of 75670; limit 28%)
   PASS utilization 52.2% from the synthesized netlist (60183 cells, target 52% within 1), 57.0% in the final layout, core 54743 um2
   PASS threshold voltage: 0 RVT cells on the 862 setup paths within 100 ps of the worst (106.3 ps); SLVT 4441 cells, by class in build/pinto_gas_900/be/signoff/slvt_classes.tsv
   PASS scan shift: 16 chains of 802 to 803 flops return their patterns, all 12835 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass
   LEF compare: PASS (build/pinto_gas_900/be/handoff/pinto_gas.lef against build/pinto_gas_eco/be/handoff/pinto_gas.lef)
   Hand-off read-back: FAIL, 2 of 96 figures off the flat timing
   Abstract check: PASS, 1036 signal pins and 2 supply pins against build/pinto_gas_900/be/handoff/pinto_gas.gds

The grade's ``make signoff`` therefore ends with exit 2: its hand-off read-back
finds the Liberty model 3.5 ps optimistic on ``spill_ready``'s setup at SS, in
both modes, against a tolerance of 2 ps. The views stage of commit 7d75ee6 mends that (run handoff-model), and
the release is the run above.
