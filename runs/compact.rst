Compact derivative
==================

The compact derivative ``pinto_gas_compact`` is the 12-bin tile with the vertex
count at 800 MHz in the 12-bin tile's height and a shorter strip (plan, section
Compact derivative). These runs chose its floorplan. Each floorplan was laid
out by the whole flow from the same synthesized netlist (59,514 cells, 12,835
registers), and judged at placement and global route before its routed result
was read. Placed slack is setup at SS with scan flops, clock gates, OCV and
uncertainty and an ideal clock; routed slack is the ECO stage's, on extracted
parasitics. Overflow is the first global route's, against the routing layers'
reserves (45% of M2, 30% of M3, 15% of M4 to M7).

Floorplans
----------

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 12 14 10 12

   * - Floorplan
     - Change and reason
     - Die
     - Utilization
     - Overflow, first global route
     - Placed WNS
     - Routed WNS, hold
   * - A
     - the plan's outline: outer columns, singles with 15.12 um strips, a
       148.2 um centre
     - 440.64 x 106.92 um, 47,113 um2
     - 62.1%
     - 728 tracks on 702 edges, none short of tracks
     - +27.3 ps
     - +36.5 ps, +2.0 ps
   * - B (chosen)
     - A with the singles' staging groups and the middle column's register
       placed by rule, since in A the west groups sat 50 to 80 um from
       their pins
     - the same
     - 62.1%
     - 646 tracks on 580 edges, none short
     - +26.0 ps
     - +56.7 ps, +5.5 ps
   * - C
     - B with the centre widened to the goal's full area (153.6 um), to see
       whether the centre's width limits the routing
     - 446.04 x 106.92 um, 47,691 um2
     - 61.3%
     - 703 tracks on 682 edges, none short
     - +52.5 ps
     - +37.0 ps, +8.3 ps

Every floorplan routed with no router marker. A and C were laid out in scratch
copies of commit a091050 with the one change named and are not kept; B is that
commit.

Floorplan A
-----------

At placement the staging groups of the east singles (bins 5 and 7) sat in their
strips, but those of the west singles (bins 4 and 6) had their centroids at
x = 197.0 and 200.5 um, 66 to 70 um east of their pin edges at 131.1 um, with no
cell in the strip. The middle column's register (``u_scatter.column_data``
bits 168 to 335 and ``column_slot`` bits 32 to 63) had its centroid at
x = 271.1 um, about 51 um east of the centre, pulled toward bin select, and
``rst_column[1]`` stood at x = 270.8 um. Each west staging group settled
between its 172 write pins and its 200 inputs from that register. The gather
unit and the spill port took the west strips instead (picture of the placed
layout, not kept).

.. list-table::
   :header-rows: 1

   * - Cells' centroid x, um
     - A
     - B
   * - ``g_bin[4].u_stage`` (west single, pin edge at 131.1)
     - 197.0
     - 139.5
   * - ``g_bin[6].u_stage`` (west single)
     - 200.5
     - 139.8
   * - ``g_bin[5].u_stage`` (east single, pin edge at 309.5)
     - 299.2
     - 301.8
   * - ``g_bin[7].u_stage`` (east single)
     - 299.2
     - 301.9
   * - middle column register (200 flops)
     - 271.1
     - 221.3, all within 215.9 to 224.9
   * - ``rst_column[1]``
     - 270.8
     - 221.3

Floorplan B
-----------

B runs global placement twice. After the first pass each single's staging
group (354 named cells: flops and clock gates) is packed into its strip in its
half of the core, and the 217 registers in those groups' fan-in that belong to
the scatter bus or are the column's local reset go into a 10 um band at
x = 220.32 um, between the two halves. They are held for the second pass and
released for repair and detailed placement. The floorplan check finds every
cell of the four groups within 1 um of its strip and the column register
within 6 um of the band's centre after repair.

Placed timing stayed as it was (+26.0 against +27.3 ps), the first global
route's overflow fell by 11% and the routed setup slack rose by 20 ps. The
centre holds 6,454 um2 of standard cells in 15,523 um2 at placement, and the
strips 683 and 717 um2 in about 1,585 um2 each. The 12-bin tile's centre held
6,440 um2 in 14,194 um2.

.. list-table::
   :header-rows: 1

   * - Group at placement, setup at SS
     - 12-bin tile (release 1.1)
     - B
   * - accumulate loop
     - +25.9 ps
     - +26.0 ps
   * - gather read
     - +281.0 ps
     - +274.3 ps
   * - scatter select
     - +39.7 ps
     - +61.1 ps
   * - scatter broadcast
     - +494.9 ps
     - +636.4 ps
   * - scatter stage
     - +262.6 ps
     - +362.4 ps
   * - ready inputs
     - +61.4 ps
     - +67.6 ps

The congestion map of B's first global route is doc/congestion_compact.png
(``make TILE=pinto_gas_compact congestion-picture``). The report's 437 entries
over capacity, by 6 tracks at worst, gather in a vertical band over the second
bank (``g_bank[1]``, x = 200 to 208 um) up to the north edge, where the
ingress's and select's nets come down to the banks and the column register,
with a few over the other banks' pin edges and at the channel ends.

Floorplan C
-----------

Widening the centre by 5.4 um to the goal's full area raised the placed slack
(+52.5 ps) but not the routed slack (+37.0 ps), and the first global route had
more overflow than B (703 tracks). The centre's width does not limit the
routing, so B keeps its 587 um2 margin on the goal.

Sign-off of B
-------------

``make TILE=pinto_gas_compact signoff SIGNOFF_FLAGS="-j 6"`` in the working
build of commit a091050's layout (final DEF sha256 07874a73...) gave 29 passed
checks and failed only ``record``, since runs/signoff.csv had no row for the
new configuration yet:

::

   SIGNOFF FAIL pinto_gas_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A second run, ``signoff run signoff/pinto_gas_compact.toml --record -j 6``,
wrote the 16 rows and passed (a first attempt was ended by the kernel for
memory while CI ran beside it):

::

   SIGNOFF PASS pinto_gas_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks of the first run:

::

   PASS clock skew 63.9 ps (limit 80), insertion delay 296.7 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 15.1 ps ahead of the register mean (g_bin[2].u_buffer.memory.macro/clk, func fast), at most 63.9 ps ahead of the latest register (g_bin[9].u_buffer.memory.macro/clk, func slow, limit 80)
   PASS clock slew: the mode SDCs set no clock-path limit; largest 92.3 ps at clkbuf_2_0_0_clk/A (func, slow)
   PASS hold buffers 3.86% of the standard-cell area (5832 cells, 421.8 of 10916.7 um2; limit 10%)
   PASS SLVT 2.8% of the standard cells (2106 of 74392; limit 28%)
   PASS utilization 62.1% from the synthesized netlist (59514 cells), +10.1 points from the 52% of the 12-bin and 16-bin outlines, 67.2% in the final layout; core 4.19:1 against 5:1; die 440.640 x 106.920 um = 47113 um2 (goal at most 47700)
   PASS scan shift: 16 chains of 802 to 803 flops return their patterns, all 12835 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass
   LEF compare: PASS (build/pinto_gas_compact/be/handoff/pinto_gas.lef against build/pinto_gas_eco/be/handoff/pinto_gas.lef)
   Hand-off read-back: PASS, 96 figures within tolerance of the flat timing
   Abstract check: PASS, 1036 signal pins and 2 supply pins against build/pinto_gas_compact/be/handoff/pinto_gas.gds

The LEF compare moved every north and south pin by -42.048 um and left the
west pins. The views stage replaced 96 setup tables at SS and 102 at FF by the
timer's, by up to 3.74 ps (``scan_in[0]``), and ``make
TILE=pinto_gas_compact model-tables-test`` passed on both bad models. The
floorplan check passed every item, and ``make TILE=pinto_gas_compact
check-floorplan-test`` failed it on both bad placements:

::

   PASS floorplan check test turned: FAIL singles                            west singles not stacked; west north single turned R0; g_bin\[4\].u_buffer.memory.macro in the west south strip
   PASS floorplan check test stray: FAIL data_flow                          g_bin[4].u_stage: 5 of 354 cells outside its strip

The utilization script, given the 12-bin tile's final DEF as the compact
tile's, failed on the die area (56,103 um2 against 47,700 um2).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 12-bin tile with the vertex count (release 1.2)
     - Compact tile
   * - Setup slack at SS, TT, FF
     - +51.3, +216, +291 ps
     - +73.8, +250, +314 ps
   * - Hold slack at FF, TT, SS
     - +9.0, +16.2, +20.7 ps
     - +5.5, +12.5, +23.6 ps
   * - Power at TT on the workload
     - 104.2 mW
     - 104.4 mW
   * - Static drop, worse rail
     - 1.26% (8.9 mV)
     - 1.33% (9.3 mV)
   * - Wire length
     - 1,018,620 um
     - 986,754 um
   * - Standard-cell area, final
     - 10,960 um2
     - 10,917 um2
   * - Logic cells
     - 58,916
     - 59,212
