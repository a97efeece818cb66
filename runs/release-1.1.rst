Release 1.1
===========

Release 1.1 is commit 345404f. It holds the 12-bin tile of release 1.0 and the
16-bin derivative, with the bench that measures the gather over every drained
pair and checks the rank rate. A clean clone of it, outside the project's
folder and with an empty build/, ran ``make views`` for each tile, then ``make
signoff`` and the sign-off command with ``--release`` (its own ``--out``) for
each tile, two runs at a time as memory allowed (below). A
second clean clone ran CI (``.ci/run`` with no ``HOME``).

The 12-bin tile
---------------

The derivative needed the bin count as a define, the settings split by tile and
the clock tree's cell flavour as a setting. After those changes the 12-bin
build gives release 1.0's files byte for byte, in the working folder and in the
clean clone:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, release 1.0
     - Release 1.1
   * - Synthesized netlist ``build/synth/pinto_gas.v``
     - ba4ef0c1...
     - equal
   * - Final netlist ``build/flow/pinto_gas.final.v``
     - 0b0b589b...
     - equal
   * - Final DEF ``build/flow/final.def``
     - 60ad25ad...
     - equal

Its layout is therefore the one signed off as release 1.0, and it was signed
off again here with the new bench.

The 16-bin derivative's final DEF in the clone is the working build's
(SHA-256 088cf326...).

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make -j2 TILE=pinto_gas views`` and ``make -j2 TILE=pinto_gas_16bin views``, side by side
     - 11 min 59 s and 13 min 38 s
     - exit 0; synthesis, layout, GDS and the hand-off folder of each tile
   * - ``make TILE=pinto_gas signoff``, side by side with the 16-bin one
     - 22 min 39 s
     - the system's out-of-memory killer ended the sign-off command after
       ``equiv`` (its process held 14.5 GB); the own checks then ran and
       passed, and the target failed
   * - ``make TILE=pinto_gas_16bin signoff``
     - 49 min 54 s
     - exit 0; SIGNOFF PASS, every own check and the hand-off read-back pass
   * - ``signoff run signoff/pinto_gas.toml --release -j 4``, beside the
       16-bin ``make signoff`` and then the 12-bin one
     - 48 min 49 s
     - exit 0; SIGNOFF PASS with the release bars
   * - ``make TILE=pinto_gas signoff``, again
     - 25 min 28 s
     - exit 0; SIGNOFF PASS, every own check and the hand-off read-back pass
   * - ``signoff run signoff/pinto_gas_16bin.toml --release -j 4``
     - 8 min 35 s
     - crashed (``OSError: [Errno 28] No space left on device``): three
       extra drc draws of the derivative, started beside it in the working
       folder, filled the disk; they were stopped and their folders removed
   * - ``signoff run signoff/pinto_gas_16bin.toml --release``, again, alone
       (all cores)
     - 34 min 30 s
     - exit 0; SIGNOFF PASS with the release bars

The memory peaked at 42 GB of the machine's 47 with the 12-bin release run
and the 16-bin ``make signoff`` side by side. The two ``make signoff`` runs
together did not fit, which is why the 12-bin one ran twice. Without ``TILE``,
``make signoff`` runs the tiles one after the other and does not meet this.

Sign-off command
----------------

Every sign-off run that finished ended with the verdict line of its tile, and
``record`` compared 18 of 18 figures with runs/signoff.csv.

::

   make TILE=pinto_gas signoff
   PASS  bench        15 of 15 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  slack        36 of 36 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  ir           2 of 2 items passed, 1197 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pinto_gas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/pinto_gas.toml --release -j 4
   SIGNOFF PASS pinto_gas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   make TILE=pinto_gas_16bin signoff
   PASS  bench        15 of 15 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  lvs          7 of 7 items passed, 695 s
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  slack        36 of 36 items passed, 1348 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  routing      6 of 6 items passed, 2263 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pinto_gas_16bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/pinto_gas_16bin.toml --release
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pinto_gas_16bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` had nothing to compare in the clone, which lies outside the project's
folder. In the working folder, at commit fc496b6 (which differs from the
release only in tools/README.rst), ``signoff run --only lock`` passed for both
configurations. The goals include ``die_area_um2`` of each tile (56,103 and
70,581 um2). In both tiles mutants were 96.7% (29 of 30) and 95.0% for
control, and coverage 99.8% of lines and 99.7% of branches.

Own checks
----------

12-bin tile::

   PASS clock skew 75.3 ps (limit 80), insertion delay 325.3 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 16.9 ps ahead of the register mean (g_bin[7].u_buffer.memory.macro/clk, func fast), at most 75.3 ps ahead of the latest register (g_bin[10].u_buffer.memory.macro/clk, func slow, limit 80)
   PASS clock slew: the mode SDCs set no clock-path limit; largest 82.4 ps at clkbuf_leaf_6__016125_/A (func, slow)
   PASS hold buffers 4.93% of the standard-cell area (7462 cells, 538.9 of 10923.4 um2; limit 10%)
   PASS SLVT 2.7% of the standard cells (2047 of 75205; limit 28%)
   PASS utilization 52.0% from the synthesized netlist (59063 cells, target 52% within 1), 56.4% in the final layout, core 54743 um2
   PASS scan shift: 16 chains of 799 to 800 flops return their patterns, all 12792 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass
   Hand-off read-back: PASS, 96 figures within tolerance of the flat timing
   Abstract check: PASS, 1036 signal pins and 2 supply pins against build/be/handoff/pinto_gas.gds

16-bin derivative::

   PASS clock skew 71.6 ps (limit 80), insertion delay 303.6 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 11.9 ps ahead of the register mean (g_bin[2].u_buffer.memory.macro/clk, func fast), at most 71.6 ps ahead of the latest register (g_bin[13].u_buffer.memory.macro/clk, func slow, limit 80)
   PASS clock slew: the mode SDCs set no clock-path limit; largest 70.8 ps at g_bank[1].u_accumulator.pipeline_gate.gate/CLK (func, slow)
   PASS hold buffers 4.02% of the standard-cell area (6672 cells, 503.0 of 12501.0 um2; limit 10%)
   PASS SLVT 3.9% of the standard cells (3301 of 85439; limit 28%)
   PASS utilization 52.0% from the synthesized netlist (66900 cells, target 52% within 1), 56.1% in the final layout, core 69055 um2
   PASS scan shift: 16 chains of 915 to 916 flops return their patterns, all 14645 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass
   Hand-off read-back: PASS, 96 figures within tolerance of the flat timing
   Abstract check: PASS, 1036 signal pins and 2 supply pins against build/pinto_gas_16bin/be/handoff/pinto_gas.gds

The clock slew lines read the slow corner, where no limit applies; the
specification's 60 ps is at TT, where sign-off measured 39.7 ps (12-bin) and
41.3 ps (16-bin).

CI
--

``.ci/run`` on a clean clone of commit 345404f with no ``HOME`` took 14 min
56 s and ended ``14 passed, 0 failed``: the unit benches, the model's
self-test, and for each tile the flow to placement, the floorplan check,
equivalence of the placed netlist with the RTL (EQUIVALENT, exit 0), the early
sign-off, and the sign-off command's lock, design, bench, mutants and
coverage.

Not run here
------------

``make mutant-proofs`` and ``make model`` stand outside ``make signoff`` and
were not run for this release; the mutants that survive are the same two
constructs as in release 1.0 (the write-mask half select, proved under the
port rule by ``make mutant-proofs`` on the accumulator alone, which the bin
count does not change, and bank 3's clock-gate term, caught by
``unit-clock-gate`` at both bin counts). The drc check drew only its default
windows in each tile. Extra draws of the derivative, started beside the
release runs, filled the disk and were stopped; four later draws on the same
layout in the working folder are in runs/drc-windows.rst.
