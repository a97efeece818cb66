Tile lock (make-lock)
=====================

Why
---

``make signoff`` could exit with 2 on either ECO tile for a reason of the
make rules alone. An ECO tile's rules start makes of its start tile from
three recipes (``eco-start``, the rule of the start tile's synthesis choices
and ``start-views``), and under a parallel make, including the ``-j4`` with
which the ``signoff`` recipe runs ``handoff-check``, two or three of them ran
at once. Every stamp rule wrote one fixed temporary name (``$@.new``) in two
recipe lines, so the start tile's makes raced on it::

   mv: cannot stat 'build/pinto_gas_16bin/stamps/synth.sha.new': No such file or directory
   make[1]: *** [Makefile:67: build/pinto_gas_16bin/stamps/synth.sha] Error 1

and with a stage out of date both would have run that stage into one folder
at once. Run port-wire had seen it once under ``make -j4 views`` and recorded,
wrongly, that plain ``make`` as ``make signoff`` runs it was not affected.

What changed (commit 4067ab4)
-----------------------------

* Every make of a tile takes the tile's lock, ``build/locks/TILE.lock``
  (``flock``), and runs its goals in a make that holds it. ``TILE_LOCKS``,
  given on that make's command line, names the locks held, so a make started
  by one of its own recipes (the ``signoff`` target's steps, the clock
  tables) runs at once. Locks are taken from a derived tile towards the tile
  that it starts from or is compared with (``scripts/tile_needs.tcl``), never
  back, so no two makes wait on each other.
* Without ``TILE`` a tile target runs one make per tile, side by side under
  ``make -j``, each tile after the tiles whose build it uses. A failing tile
  no longer stops the others; the target fails at the end, naming it.
* The patched copy of the RTL that both ECO tiles read is made under a lock
  of its own, and a stamp goes through a temporary file of its own process in
  one recipe line.
* The Makefile reads a tile's build folder and its start tile's folders once,
  not at each use: reading a tile's rules took 4.6 s and now takes 0.2 s,
  which the test below needs.

No stage's inputs change with it, so no layout, netlist or view is redone.

The test
--------

``make tile-lock-test`` (``tests/make/tile_lock_test.sh``) copies the
checkout's files and makes its build current without running any tool: the
folders that ``make -n views`` prints, every file made by ``make -t``, every
stamp given one fixed digest, and every file touched again. The design tools
are stand-ins that fail when called, and ``sha256sum`` is a probe that writes
which make computes each stamp and when, taking 0.3 s, so that two makes
computing stamps of one tile at once overlap for certain. On that build
``make -j4 TILE=pinto_gas_16bin_eco views``, ``make -j4 TILE=pinto_gas_eco
views`` and ``make -j6 views`` must exit 0, call no tool and show, for each
tile, no two makes computing its stamps at once; each ECO case must have
started at least two makes of its start tile.

On the rules of commit 4067ab4 (1 min 43 s)::

   PASS tile lock test eco_16bin_views: makes computing stamps, one at a time per tile (build/pinto_gas_16bin: 3, build/pinto_gas_16bin_eco: 1)
   PASS tile lock test eco_views: makes computing stamps, one at a time per tile (build: 3, build/pinto_gas_eco: 1)
   PASS tile lock test all_views: makes computing stamps, one at a time per tile (build: 4, build/pinto_gas_16bin: 4, build/pinto_gas_16bin_eco: 1, build/pinto_gas_900: 1, build/pinto_gas_compact: 1, build/pinto_gas_eco: 1)

On the rules of commit 3c018cf (``tests/make/before_tile_lock.patch``, which
``make tile-lock-test-before`` applies; 10 min 51 s, most of it reading the
rules), every case fails, each with the race's own error as well::

   FAIL tile lock test eco_16bin_views: make failed
   mv: cannot stat 'build/pinto_gas_16bin/stamps/synth.sha.new': No such file or directory
   FAIL tile lock test eco_16bin_views: makes 17782 and 17813 computed stamps of build/pinto_gas_16bin at once (4.35 s)
   FAIL tile lock test eco_views: make failed
   mv: cannot stat 'build/stamps/synth.sha.new': No such file or directory
   FAIL tile lock test eco_views: makes 23833 and 23805 computed stamps of build at once (4.68 s)
   FAIL tile lock test all_views: make failed
   FAIL tile lock test all_views: makes 13482 and 13497 computed stamps of build at once (4.35 s)
   FAIL tile lock test all_views: makes 23863 and 23850 computed stamps of build/pinto_gas_16bin at once (0.30 s)

An earlier try of the test had a probe that read the name of its own output
wrongly and saw no stamp computed; it failed on both rules and was mended. A
first version of the lock passed ``TILE_LOCKS`` in the environment: a make
given ``TILE_LOCKS`` on its own command line then kept that value in every
make below it, and a start tile's make waited for its own lock (seen on a
hand-run ``make -q`` in the working build, stopped). The lock now passes it on
the command line, which a make below overrides.

make signoff from a clean checkout
----------------------------------

A clone of commit 4067ab4, outside the project's folder and with no build/,
ran one command::

   make -j2 signoff SIGNOFF_FLAGS="--release -j 6"

from 02:01:06 to 05:17:37 UTC: **exit status 0**, 11,791 s. Two tiles ran at
a time, each ECO tile after its start tile and the grade and the compact tile
after the 12-bin ECO. The machine has 15 cores and 47 GB; two sign-off runs
held 11 to 14 GB each, and at the readings taken during the run (not a
continuous watch) 8 GB or more stayed available. The kernel ended no process. CI (``.ci/run`` with no ``HOME``, which runs ``make check``) then ran on a
second clean clone, of commit 8495250, alone on the machine: 33 passed, 0
failed, in 13 min 55 s; ``tile_lock`` passed in 128 s and
``tile_lock_before`` in 830 s, its log showing the old rules' failures.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Tile make ended
     - Exit
     - Verdict of the sign-off command
     - Own checks, read-back, abstract check
     - Final DEF
   * - ``pinto_gas``
     - 02:57:54
     - 0
     - SIGNOFF PASS, 28 passed
     - all PASS; read-back 112 figures
     - 4e045503, as release 1.6
   * - ``pinto_gas_16bin``
     - 03:07:59
     - 0
     - SIGNOFF PASS, 28 passed
     - all PASS; read-back 112 figures
     - 6985a974, as release 1.6
   * - ``pinto_gas_eco``
     - 03:58:00
     - 0
     - SIGNOFF PASS, 29 passed
     - all PASS; read-back 112 figures
     - 50c7165f, as release 1.6
   * - ``pinto_gas_16bin_eco``
     - 04:21:30
     - 0
     - SIGNOFF PASS, 29 passed
     - all PASS; read-back 112 figures
     - af785c67, as release 1.6
   * - ``pinto_gas_900``
     - 05:01:40
     - 0
     - SIGNOFF PASS, 29 passed
     - all PASS; read-back 112 figures
     - 49a1c3ac, as release 1.6
   * - ``pinto_gas_compact``
     - 05:17:37
     - 0
     - SIGNOFF PASS, 29 passed
     - all PASS; read-back 112 figures
     - 8bc15969, as release 1.6

In the clone the sign-off command finds the lock check not applicable, so each
configuration passes one check fewer than in the working build's runs of run
port-wire (28 against 29, 29 against 30), as in the clean-clone run of
release 1.4; the lock check passed in those working-build runs. No own check
printed FAIL in the run's log. ``make results-table`` in the clone writes the
README's results table byte for byte as it stands (figures of run
port-wire): the layouts and the sign-off figures are the same.
