First full pass
===============

The placed tile of the trial placement went through the clock tree, global
and detailed routing, the ECO stage, fill, the final database, the GDS merge
and the hand-off views, with the flow as committed in 4d8eb55. The aim was to
see every remaining problem at once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Clock tree
     - +54.7
     - +5.8
     - 2,168 hold buffers, registers 320 to 385 ps at SS
   * - Global route, before repair
     - -296.6
     - -51.2
     -
   * - Global route, after repair
     - +47.8
     - +7.4
     - 2,892 hold buffers, overflow left on 512 gcell edges, all with free tracks
   * - Detailed route
     -
     -
     - 793 markers after the last round
   * - ECO, extracted
     - +72.6
     - +6.2
     - no slew miss, so no edit
   * - Final
     - +72.6
     - +6.2
     - 30,738 um2 with macros

Our own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Skew, insertion (limit 80, 350 ps)
     - FAIL, 90.0 and 369.4 ps at SS; 67.7 and 223.0 ps at FF
   * - SRAM clock arrival
     - FAIL, SRAMs only 9.5 ps ahead of the register mean at FF
   * - Hold-buffer share (limit 10%)
     - PASS, 3.34%
   * - SLVT share (limit 28%)
     - PASS, 5.0%
   * - Utilization
     - PASS, 52.0% from the synthesized netlist, 56.1% in the final layout
   * - Scan shift through every chain
     - PASS, 16 chains of 799 to 800 flops
   * - Four-state reset
     - PASS, no control output unknown after reset

All 793 router markers sit on the pin edges of two accumulator banks,
``g_bank[0]`` (MY) and ``g_bank[3]`` (R0). Of these, 494 involve VDD or VSS:
M4 spacing, end-of-line rules and 76 shorts against the macros' own M4 supply
stripes, which start 0.048 um inside the edge next to pins at 0.144 um pitch.
The other two banks route clean. Bank 0's pins sit 0.15 um from a VSS strap
on M5; no such cause was found for bank 3 in this pass.

The hand-built clock trunk of the plan reached the far column taps at 170 to
194 ps at SS, and the gated staging flops in the far columns at about 385 ps,
so balancing every other group to them would break the 350 ps insertion
limit. This pass therefore used the tree builder's own tree from the clock
pin. It still leaves the gated staging flops late (skew 90 ps), and the SRAMs
only 10 to 15 ps ahead of the mean at FF instead of the planned 25 to 30.

Next: the banks' pin edges against the grid and tracks, a floorplan balanced
about the clock pin, and the late staging branches of the tree.
