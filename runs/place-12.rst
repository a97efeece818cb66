Trial placement at 12 bins
==========================

The first placement of the full tile at ``NUM_BINS = 12`` (RTL 921cd08, flow
as committed in 3bc322e) asked whether the RTL closes at 800 MHz before the
clock tree, with scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty in. The target at this stage was a WNS no worse than -62 ps.

The core came out at 522.56 x 104.76 um (388 rows) at 52.0%. The scan swap
replaced 12,792 flops, the stitch made 16 chains of 799 to 800 flops, and
``scan_en`` received a tree of 377 buffers. Placement repair ended with 66,498
cells, 2,535 of them SLVT (3.8%).

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
   * - Accumulate loop G5 (DR-5)
     - +27.5
   * - Gather read through the bin read mux
     - +194.4
   * - Scatter hops (select, broadcast, stage)
     - +39.8, +657.1, +284.7
   * - Ready inputs
     - +86.5
   * - Whole design
     - +26.4, TNS 0

The G5 loop closes by 27.5 ps after placement, so the single-cycle adder
stays and the plan's two-stage fallback is not needed. The worst path in the
report runs from ``add_value[24]`` through the adder's alignment and rounding
into ``result_sum[22]`` of bank 2, about 36 cells deep.

A first attempt that held SLVT back for a second repair pass never took SLVT
and left G5 80 ps short. Repair now runs once with SLVT allowed, and the stage
fails if SLVT passes 28% of cells.

Not checked at this stage: hold with a real clock (-14.9 ps at FF with ideal
clocks, on SRAM inputs), routing, and the IR drop of the grid.
