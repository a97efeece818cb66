Release 1.4
===========

Release 1.4 is commit 89293a3. It holds release 1.1's two tiles, release 1.2's
two ECO tiles and release 1.3's 900 MHz grade, with their layouts unchanged,
and the compact derivative ``pinto_gas_compact`` (run compact). A clean clone of
the commit, outside the project's folder and with an empty build/, ran
``scripts/release_run.sh`` with the sign-off flags ``--release -j 5``. The
script builds the 12-bin tile's final layout and the 12-bin views once, then
runs ``make TILE=... final`` and ``make TILE=... signoff`` for the six
configurations in three streams side by side: the 12-bin tile and its ECO, the
16-bin tile and its ECO, and the grade and the compact tile. Each ``make
signoff`` builds the views, runs the sign-off command with the release bars,
then every own check and the hand-off read-back. The script keeps every step's
exit status, time and verdict line in its status table. A second clean clone
of the same commit then ran CI (``.ci/run`` with no ``HOME``) alone on the
machine. Later commits change records and documents only.

Layouts
-------

In the clean clone the synthesized netlists and final DEFs hash as recorded:
12-bin netlist ba4ef0c1... and DEF 60ad25ad..., 12-bin ECO DEF 459f1b1a...,
16-bin netlist 489519a5... and DEF 088cf326..., 16-bin ECO DEF 7b2243bb...,
grade netlist 207c5344... and DEF 1a7c7320..., and the compact tile's netlist
bac884d2... and DEF 07874a73..., which equal the working build's of run
compact.

How the run went
----------------

Three sign-off runs side by side, with two drc draws of the compact tile
beside them, ran the machine out of memory at about 10:02. The kernel first
ended the two draws' loops, which had the higher OOM score, and then the
grade's sign-off command, 458 s into its run (``Killed`` after the frozen
check, no verdict). The grade's own checks and read-back, which ``make
signoff`` runs after the command whatever its result, passed, and its make
exited 2. The draws were stopped. From 10:28 a small watcher outside the
project held the release's ``make signoff`` processes to two at a time,
stopping a third where it stood and resuming it once one had ended. Its first
version picked the process to stop by process number, not by age, and stopped
the 16-bin tile's sign-off for about 30 s (10:29:42 to 10:30:13) before it was
corrected; that run went on to pass. The compact tile's sign-off waited from
10:30 to 10:46, the 12-bin ECO's from 10:46 to 11:02, the 16-bin ECO's from
11:05 to 11:50, and the times below include those waits.

The grade's ``make signoff`` was then run again in the same clone, by the same
command as the script's step, with its exit status and verdict line kept in a
table of its own. It waited from 10:50 to 11:32 and passed. The script's own
judgement of its status table therefore fails on the first grade row
(``release run: FAIL, 1 of 14 steps failed or have no pass verdict``), and the
release rests on both tables together, as given here. The whole run took
12,152 s (09:29:56 to 12:52:28).

Status tables
-------------

The release script's status table, as it wrote it:

::

   configuration        step     exit  seconds  ended     verdict
   pinto_gas            final    0     139      09:32:15  -
   pinto_gas_eco        views    0     869      09:46:44  -
   pinto_gas            final    0     5        09:46:49  -
   pinto_gas_900        final    0     154      09:49:18  -
   pinto_gas_16bin      final    0     184      09:49:48  -
   pinto_gas_900        signoff  2     2156     10:25:14  no verdict line
   pinto_gas_compact    final    0     265      10:29:39  -
   pinto_gas            signoff  0     3571     10:46:20  SIGNOFF PASS pinto_gas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   pinto_gas_eco        final    0     10       10:46:30  -
   pinto_gas_16bin      signoff  0     4369     11:02:37  SIGNOFF PASS pinto_gas_16bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   pinto_gas_16bin_eco  final    0     159      11:05:16  -
   pinto_gas_compact    signoff  0     3774     11:32:33  SIGNOFF PASS pinto_gas_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   pinto_gas_eco        signoff  0     3824     11:50:14  SIGNOFF PASS pinto_gas_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   pinto_gas_16bin_eco  signoff  0     6432     12:52:28  SIGNOFF PASS pinto_gas_16bin_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The grade's second run:

::

   configuration  step     exit  seconds  ended     verdict
   pinto_gas_900  signoff  0     5139     12:16:15  SIGNOFF PASS pinto_gas_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Verdict lines
-------------

::

   SIGNOFF PASS pinto_gas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_16bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_16bin_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pinto_gas_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check passed in every configuration, and so did the hand-off
read-back, the LEF comparisons of the ECO tiles (equal to release 1.1's), the
grade (equal to release 1.2's 12-bin LEF) and the compact tile (pins moved by
-42.048 um on the north and south edges, the west pins in place), and the
record check (18 of 18 figures within 2% of runs/signoff.csv) and goals. The
compact tile's own checks in the clean clone:

::

   PASS clock skew 63.9 ps (limit 80), insertion delay 296.7 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 15.1 ps ahead of the register mean (g_bin[2].u_buffer.memory.macro/clk, func fast), at most 63.9 ps ahead of the latest register (g_bin[9].u_buffer.memory.macro/clk, func slow, limit 80)
   PASS hold buffers 3.86% of the standard-cell area (5832 cells, 421.8 of 10916.7 um2; limit 10%)
   PASS SLVT 2.8% of the standard cells (2106 of 74392; limit 28%)
   PASS utilization 62.1% from the synthesized netlist (59514 cells), +10.1 points from the 52% of the 12-bin and 16-bin outlines, 67.2% in the final layout; core 4.19:1 against 5:1; die 440.640 x 106.920 um = 47113 um2 (goal at most 47700)
   PASS scan shift: 16 chains of 802 to 803 flops return their patterns, all 12835 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass
   Hand-off read-back: PASS, 96 figures within tolerance of the flat timing
   Abstract check: PASS, 1036 signal pins and 2 supply pins against build/pinto_gas_compact/be/handoff/pinto_gas.gds

Continuous integration
----------------------

The first CI run, on a clean clone of 89293a3 started once the release
script had ended (12:52), failed two of its 32 steps: the mutant checks of
``pinto_gas`` and ``pinto_gas_eco`` stopped with ``No space left on device``
while compiling, because the release clone (41 GB), the floorplan trials and
an earlier CI clone had filled the disk. The other 30 steps passed, and it
ended after 9 min 1 s. Space was freed (the trials' scratch copies and old
sign-off folders) and CI was run again on a new clean clone.

The second run, on a clean clone of 89293a3 from 13:07:26, alone on the
machine, passed:

::

   CI start 2026-12-27 13:07:26: 15 cores, load 0.18 3.45 6.73, 46 GB available
   pinto_gas_compact: lock, design here; bench, mutants, coverage shared with pinto_gas_eco (same RTL and bench, sha256 488f58880c5d1ef784278c58f7f0d0a364c0f9bfda7130fb59f4ff348677002a)
   failed steps: none
   32 passed, 0 failed
   CI end 2026-12-27 13:18:03, 10 min 39 s: 15 cores, load 6.83 14.24 12.01, 46 GB available

That is under the 20 minutes that the specification aims at, with the compact
tile in. Release 1.3's CI took 23 min 51 s on a loaded machine and 16 min 36 s
on a quieter one, with five configurations and 21 steps. Two trial runs of the
new CI before its last two steps were added, on a machine shared with a
sign-off run, took 17 min 0 s and 16 min 21 s.
