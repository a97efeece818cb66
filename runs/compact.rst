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
