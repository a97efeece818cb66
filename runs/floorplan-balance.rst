Bank pin edges and a balanced floorplan
=======================================

All 793 router markers of the first full pass sat on the pin edges of two
accumulator banks, ``g_bank[0]`` (MY, x about 175.6) and ``g_bank[3]`` (R0, x
about 252.3); the other two banks routed clean. The bank abstract has its M4
pins 0.024 um wide at a 0.144 um pitch on one edge, an M4 obstruction that
starts only 0.1 um inside that edge, and its own VDD and VSS M4 stripes from
0.048 um inside it. Banks 1 and 2 stood where an M5 track crosses the pins just
inward of their centre (0.018 um in from the edge for R0, 0.020 um for MY);
banks 0 and 3 stood at 0.008 and 0.006 um, and their access wires ended in the
open strip, against the stripes. Bank 0 also had an M5 VDD strap 0.17 um from
its pins. The offset rule is inferred from the two clean banks, not proven, and
applying it took the count to zero.

The same change balanced the floorplan about the clock pin. Half the column
pairs now stand on each side; with three columns the middle one's north pair
goes west and its south pair east. The banks take the nearest clean site at
least 1 um from every M5 strap, and the row is re-centred on the midpoint.

.. list-table::
   :header-rows: 1

   * - Stage, item
     - First pass
     - Balanced floorplan
   * - Placement, WNS / gather read slack
     - 26.4 / 194 ps
     - 25.6 / 281 ps
   * - Global route, overflow at first routing
     - 527 tracks
     - 309 tracks
   * - Global route, setup / hold after repair
     - 47.8 / 7.4 ps
     - 13.2 / 5.0 ps
   * - Detailed route, markers
     - 793
     - 0
   * - Wire length after detailed route
     - 970 mm
     - 1,045 mm
   * - ECO, extracted setup / hold
     - 72.6 / 6.2 ps
     - 26.4 / 3.2 ps

The router's checker, run again in a fresh session on the routed DEF with two
gcell grids, reported stray markers (211 and 94) of which none appeared in
both runs; on the first pass the same method found 808 in both. Wire length
grew 7.7%, because the middle column's staging groups now sit in two channels
about 230 um apart behind one column register. The setup margin fell to 26 ps
on the accumulate loop in bank 0, which depends on clock skew.
