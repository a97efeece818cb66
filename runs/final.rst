Final layout and full sign-off
==============================

The layout of the frozen RTL (921cd08) with the balanced floorplan, the SRAM
clock trunk and the 8-row grid stacks was built by ``make final gds views``
(flow of commit 30fad53). A clean clone of that commit rebuilt the same final
DEF byte for byte in 2 minutes 16 seconds. The sign-off command then ran whole
twice on it: signoff-3, which failed only ``record`` for want of a recorded row,
and signoff-4 with ``--record``, which wrote runs/signoff.csv. Then ``make
signoff`` ran end to end on the same layout: the sign-off command ended
``SIGNOFF PASS pinto_gas: 29 passed`` (record now included), and every one of
our own checks passed, with exit 0.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 117 of the die's 583 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pinto_gas: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First full sign-off
     - Final
   * - Setup slack, func, SS
     - +88.3 ps
     - +7.3 ps
   * - Hold slack, FF
     - +3.3 ps
     - +5.5 ps
   * - Shift setup, SS
     - +7.51 ns
     - +7.58 ns
   * - Clock latency / skew, registers only, SS
     - 336.6 / 69.2 ps
     - 306.3 / 36.5 ps
   * - Clock-pin slew at TT
     - 37.7 ps
     - 39.8 ps
   * - Static IR drop
     - 1.12%
     - 1.26%
   * - Router markers / DRC markers
     - 808 / 523
     - 0 / 0
   * - Mutants caught, all / control
     - 86.7% / 95.0%
     - 93.3% / 95.0%

Our own checks on the same layout (``make signoff-scripts``)::

   PASS clock skew 74.8 ps (limit 80), insertion delay 325.1 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 16.6 ps ahead of the register mean (g_bin[7]..., func fast), at most 74.8 ps ahead of the latest register (g_bin[10]..., func slow, limit 80)
   PASS hold buffers 5.97% of the standard-cell area (8974 cells, 660.1 of 11050.3 um2; limit 10%)
   PASS SLVT 2.7% of the standard cells (2047 of 76795; limit 28%)
   PASS utilization 52.0% from the synthesized netlist (59063 cells, target 52% within 1), 56.7% in the final layout, core 54743 um2
   PASS scan shift: 16 chains of 799 to 800 flops return their patterns, all 12792 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass

Setup slack fell from +88 ps in the first pass to +7 ps. The balanced
floorplan lengthened the scatter wires by 7.7%, and the worst path is now the
accumulate loop of bank 0, whose slack depends on the skew between its launch
and capture flops. The SRAMs lead the register mean by 16.6 ps or more at FF
here, short of the planned 27 ps; hold repair covers it within the 10% cap.

Not checked: the DRC deck ran on a sample of 117 of 583 windows, as the
command does for a die this size; the SRAMs have typical views only, so paths
through them and the power and drop figures are estimates. The rtl check
proved all but 60 of 42,589 compare points; those 60, in the apply unit's
multiplier, rest on 20,000 random cycles. Equivalence and gate simulation ran
with ``scan_en`` at 0, and the scan outputs were not compared there; the shift
simulation of our own covers them.
