Release 1.0
===========

Release 1.0 is commit 461bb07. A clean clone of it, outside the project's
folder and with an empty build/, ran ``make views`` and then two runs side by
side on the 15 cores: ``make signoff`` and the sign-off command with
``--release`` (6 cores, its own ``--out``). The rebuilt final DEF is the one of
the working build, byte for byte (SHA-256 60ad25ad...).

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make views``
     - 7 min 20 s
     - exit 0; synthesis, layout, GDS and the hand-off folder
   * - ``make signoff``
     - 36 min 7 s
     - exit 0; SIGNOFF PASS, every own check and the hand-off read-back pass
   * - ``signoff run signoff/pinto_gas.toml --release -j 6``
     - 40 min 5 s
     - exit 0; SIGNOFF PASS with the release bars

The hand-off folder held ``pinto_gas.gds``, ``pinto_gas.lef``,
``pinto_gas_slow.lib``, ``pinto_gas_fast.lib``, ``pinto_gas.v``, the two SPEF
files and the four stand-alone constraint files
``pinto_gas_{func,shift}_{slow,fast}.sdc``.

Sign-off command
----------------

Both runs ended with the same verdict line. ``record`` compared the figures
with runs/signoff.csv (run record6) and found all 17 within their tolerances.

::

   PASS  bench        15 of 15 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  mutants      2 of 2 items passed, 590 s
   PASS  slack        36 of 36 items passed, 708 s
   PASS  drc          3 of 3 items passed, 1047 s
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  routing      6 of 6 items passed, 1580 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pinto_gas: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` had nothing to compare in the clone, which lies outside the project's
folder. In the working folder at the same commit ``signoff run --only lock``
passed (``PASS lock 2 of 2 items passed``). Mutants were 96.7% (29 of 30) and
95.0% for control, coverage 99.8% of lines and 99.7% of branches.

Own checks
----------

::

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

The clock slew line reads the slow corner, where no limit applies; the
specification's 60 ps is at TT, where sign-off measured 39.7 ps.

Not run here
------------

CI (``.ci/run``) was not run on this clone; it runs on landing. ``make
mutant-proofs`` and ``make model`` stand outside ``make signoff`` and were not
run on this commit; the mutant proofs last passed on the RTL of 921cd08, which
this commit does not change.
