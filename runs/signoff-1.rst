First full sign-off
===================

The sign-off command ran whole on the layout of the first full pass (RTL
921cd08, flow 4d8eb55, routed with 793 router markers), to list every
remaining problem at once. It took 31 minutes and ended ``SIGNOFF FAIL`` with
24 checks passed and five failed.

::

   FAIL  structure    4 of 6 items passed
           fail constant_output: 84 constant outputs not listed under [[allow]] ...
           fail unread_input: 84 unread inputs not listed under [[allow]] ...
   FAIL  lvs          6 of 7 items passed
           fail shorts: 3 shorts: VDD to VSS to _012985_ to _012988_, _017227_ to net5140, ...
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 437 of 'Max. vertical width of M6 : 640nm' ...
           fail rule/V7.M7.EN.1: 86 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  routing      4 of 18 items passed
           fail rules/Metal_Spacing/M4: 418 ... VDD and _012795_ at 175.613 37.044 um ...
           fail rules/Short/M4: 76 ... VDD and _012988_ at 252.399 37.152 um ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pinto_gas: run once with --record, and commit it

Passed: lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl,
crossings, placement, macros, grid, power, ir, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +88.3 / +274.1 / +337.8 ps
   * - Hold slack, FF / SS
     - +3.3 / +18.6 ps
   * - Shift-mode setup at SS
     - +7.51 ns
   * - Clock latency and skew, registers only (sign-off's own figures)
     - 336.6 ps and 69.2 ps at SS
   * - Clock-pin slew at TT
     - 37.7 ps (limit 60)
   * - Port skew
     - 35.2 ps
   * - Power on the workload
     - 103.9 mW (macros 89.2 mW, an estimate from typical views)
   * - Static IR drop
     - 7.8 mV, 1.12% (limit 3%)
   * - Coverage, lines / branches
     - 99.8% / 99.7%
   * - Mutants caught, all / control
     - 86.7% / 95.0%
   * - Logic cells
     - 58,746

Diagnosis and fixes:

* structure: the 84 bits are the zero fields of each bin-word slot at the
  spill and refill ports. They are now listed under ``[[allow]]`` with that
  reason.
* routing and lvs: the markers and the three shorts are the bank pin-edge
  fault of the first full pass (banks 0 and 3). The floorplan of 852d8f9
  places each bank away from it, and the trial route of that floorplan has no
  marker.
* drc: both rules sit in the grid's stacks from M5 to M8. The M6 and M7 pads
  of each stack are as tall as the 1.6 um M8 strap, over the 0.64 um that M6
  allows. The grid is being reworked.
* record: the figures are recorded with ``--record`` on the first layout that
  passes.

Mutant survivors named by the run (they get better tests): the refill port's
``request_held``, bit 0 of the stop-mark compare in the bin manager, the
write-mask half select of bank 0, a staging valid bit's clear value in bin 7,
and a clock-gate enable term of bank 3 (power only, no functional effect).
