Pinto-GAS integration notes
===========================

Pinto-GAS is delivered as a flat hard block, placed 32 times on the chip. This
note lists what the chip needs to know to place, connect, time and power one
copy. The ports and their behaviour are in the Pinto-GAS interface; the
reasons behind the figures are in the Pinto-GAS plan.

Hand-off views
--------------

``make views`` builds them in build/be/handoff from a clean checkout, and
``make handoff-check`` reads them back against flat timing and the layout (run
record of the hand-off read-back). Each file serves one step of the chip flow.

.. list-table::
   :header-rows: 1

   * - Chip step
     - File
     - Notes
   * - Floorplan, placement and routing
     - ``pinto_gas.lef``
     - pins on the die edge; M1 to M8 blocked over the whole die; M9 holds
       nothing but the VDD and VSS straps, which are the supply pins
   * - GDS merge
     - ``pinto_gas.gds``
     - the SRAMs are empty cells named ``fakeram7_64x256`` and
       ``fakeregfile_128x64``, since the kit has no layout for them; the chip
       merge must supply them
   * - Timing with the block as one cell
     - ``pinto_gas_slow.lib``, ``pinto_gas_fast.lib``
     - one model for each corner, written in a session with that corner alone;
       it serves both modes, since it holds the scan arcs too, ``scan_en``'s
       setup and hold included; no internal clock latency of the SRAMs, whose
       own views give none
   * - Timing of the block's own netlist
     - ``pinto_gas.v``, ``pinto_gas.slow.spef``, ``pinto_gas.fast.spef``
     - the routed netlist with scan chains stitched; ASAP7 has one set of RC
       rules, so both SPEF files hold the same values
   * - Constraints of the block, for either timing view
     - ``pinto_gas_func_slow.sdc``, ``pinto_gas_func_fast.sdc``,
       ``pinto_gas_shift_slow.sdc``, ``pinto_gas_shift_fast.sdc``
     - plain SDC in ps and fF, one file for each mode and corner: the clock,
       ``scan_en`` at 0 in the functional mode and free in shift, drivers,
       loads, derates and the port budgets

In the shift mode ``scan_en`` is a timed input with the west edge's budget of
2 ns, so the chip must deliver it, like ``scan_in``, within 2 ns of the clock
edge at the block's register mean (minimum 0 ps). The models carry its setup
and hold arcs at each corner. A chip flow that holds ``scan_en`` at 1 by case
analysis instead must note one trap. OpenSTA then passes no rising edge through
the kit's clock gates, so every gated register would be unclocked, although
the gates are open in the circuit. Run-time copies of the gate views without
the condition on their falling arc avoid it, as ``make handoff-check`` uses.

The constraints give each port budget as a figure at the clock pin, because
the mean register arrival that it counts from differs between the corners. An
input's maximum delay is its budget plus the late arrival at the register
nearest the mean, and its minimum delay is the minimum budget of 0 ps plus the
early arrival. An output's delays are its budgets less those arrivals. At SS in
functional mode that gives the 12-bin tile's north inputs 846.42 ps and its
north outputs 153.58 ps. The derates of the
constraints apply to the model as well, whose clock-to-output arcs are nominal
while its setup and hold arcs already hold on-chip variation.

The model stands for the wire behind each input pin by the pin's capacitance,
and its writer times each input from an ideal ramp at the pin. A driver on the
chip sees the wire's resistance as well, and where the wire from a pin to its
first cell is long, the writer's setup and hold tables give that input more
slack than the netlist with its SPEF does under the same driver. So the
hand-off models are the written ones with each input's setup and hold tables
raised, each as a whole, by the most slack that the table gives beyond the
netlist in either mode under the hand-off constraints' driving cells
(``BUFx2_ASAP7_75t_R`` on the inputs, ``BUFx4_ASAP7_75t_R`` on ``clk``); no
table is lowered. The largest raises are on hold, at inputs of the south edge:
up to 1.9 ps in the 12-bin tiles, 9.1 ps in the 16-bin tiles, 5.9 ps in the
900 MHz grade and 1.3 ps in the compact tile; setup tables rise by 1.4 ps at
most (run port-wire; each tile's build lists its raised tables in
be/model_port_wire_slow.tsv and be/model_port_wire_fast.tsv). A chip whose drivers on these inputs differ much from the
constraints' should time the inputs' hold on the netlist and SPEF, or compare
the model with them under its own drivers.

Outline and pins
----------------

The die is 524.72 x 106.92 um with the core inset by 1.08 um on every side.
Every signal pin sits on the die edge. The north and south pins are grouped
over the centre section, between the inner columns of bin buffers, and each
stream alternates between two layers so that neighbouring pins need not share
a track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers (pins)
     - Span along the edge (um)
     - Closest pitch (um)
   * - North
     - ``edge_*``, ``rank_*``, ``rst_n``, ``clk``
     - 397
     - M5 (240), M7 (157)
     - x = 213.9 to 320.6
     - 0.096 on M5, 0.128 on M7
   * - South
     - ``spill_*``, ``refill_*``
     - 606
     - M5 (361), M7 (245)
     - x = 199.7 to 325.1
     - 0.096 on M5, 0.128 on M7
   * - West
     - ``scan_*``
     - 33
     - M4 (21), M6 (12)
     - y = 50.1 to 56.8
     - 0.096 on M4, 0.128 on M6

``clk`` is on M5 at x = 262.38 um, the north edge's midpoint. The block routes
signals on M2 to M7 and leaves M8 and M9 to the supply. Its VDD and VSS pins
are the M9 straps, 1.6 um wide at a 10.8 um pitch, which the chip's grid must
reach.

Clock and timing
----------------

There is one clock, ``clk``, at 1.25 ns in functional mode and 10 ns in scan
shift, with no asynchronous domain. The chip's tree must deliver the clock pin
early enough that the block's registers, which lie at the insertion delays
below, line up with the chip's own registers. The figures are from the final
layout's clock tables (SS and FF) and from sign-off (TT).

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest (ps)
   * - SS
     - 307.9
     - 321.9
     - 338.0
   * - TT
     -
     - 242.0
     -
   * - FF
     - 181.1
     - 194.5
     - 206.6

Skew at the registers is 32 ps as sign-off measures it, and 76.5 ps over the
registers and the SRAM clock pins together, where the SRAMs are clocked at
least 23.6 ps ahead of the register mean at FF by design (their 50 ps input
hold). The chip
should balance its tree to the mean insertion delay, since the port budgets
count from it.

Port budgets count from the mean clock arrival at the block's registers:
north inputs and outputs 500 ps, south 650 ps, with a minimum of 0 ps. Seen
from the clock pin, a north input must therefore arrive by 500 ps plus the
mean insertion delay of the corner after the clock edge, and a north output is
valid by the period less 500 ps plus that insertion delay. The hand-off
constraints carry these sums for each mode and corner. The
ready inputs (``rank_ready``, ``spill_ready``, ``refill_req_ready``) load
their output registers in the same cycle and use most of their budget. They
must come straight from a register on the other side.

Reset and the router
--------------------

``rst_n`` is synchronous and must be held low for at least 16 cycles. Within
four cycles of the first low sample every valid and ready output is low, and
after ``rst_n`` rises ``edge_ready`` and ``refill_ready`` return within 8
cycles. The same reset must also clear the memory router's channel for this
tile before ``refill_ready`` rises again, because the tile's tag check alone
cannot tell an old answer that carries the expected bin and index from a new
one. A bin may spill at most 2^24 words (2^26 pairs) in one pass. The spill
index runs from 0 to 2^24 - 1 and the request carries the 25-bit count, so
exactly 2^24 words still work (unit bench ``unit-spill``), but a slice that
sends more to one bin gets wrong ranks, and the driver must split such a pass.

Test
----

Scan has sixteen chains of 799 or 800 flops from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz with ``scan_en`` high, which also opens
every clock gate. ASAP7's scan flop has only an inverted output, so each chain
inverts at every stage. The pattern at ``scan_out`` is the one at ``scan_in``
after the chain length, inverted when the length is odd. The SRAMs are not on
the chains. In functional mode ``scan_en`` must be held low, and the scan
ports then have the north edge's 500 ps budgets. In shift every scan port,
``scan_en`` included, has the 2 ns budget, and ``scan_en`` must rise before the
first shift edge and fall after the last.

Power
-----

The workload of the testbench draws 104 mW at the typical corner, which is
about 149 mA on each rail at 0.7 V. The SRAMs take 89 mW of it. Their views
give no power, so their figures come from the specification's 3 mW for each
bin buffer and 2 mW for each bank. The grid runs from the M1 rails through M5
and M6 straps to the M8 and M9 mesh, and the M9 straps are the only supply
pins. The static drop inside the block, with every M9 strap fed, is 1.26% of
the supply (8.9 mV) on the worse rail, against the 3% share given to the
block. The chip's grid and bumps add their own drop above the M9 pins.

Estimates
---------

The SRAMs have typical timing views only. Sign-off uses them at every corner
with a 10% derate, twice the standard cells' 5%, so every path into or out of
an SRAM is an estimate: the bin buffers' read data, their write data and
addresses, and the banks' ports. The same holds for their power, which is the
specification's figure rather than a characterised one, and for their clock
pins, whose views carry no internal latency, so the pin arrival is taken as
the array's clock.

16-bin derivative
-----------------

The derivative ``pinto_gas_16bin`` is the same RTL with 16 bins, so a copy
holds 16,384 vertices instead of 12,288 at the same rate of four pairs a cycle
and one rank a cycle. Its ports, protocols, reset, clock, budgets, layers and
scan ports are the 12-bin tile's, and everything above holds for it except the
figures in this section. Its top module and GDS top cell keep the name
``pinto_gas``, so a chip that places both tiles must rename one of them when it
merges the netlists and the GDS. ``make TILE=pinto_gas_16bin views`` writes its
hand-off views, with the same file names, to build/pinto_gas_16bin/be/handoff,
and ``make TILE=pinto_gas_16bin handoff-check`` reads them back (96 port
figures within tolerance, abstract matching the GDS).

.. list-table::
   :header-rows: 1

   * - Item
     - 12-bin tile
     - 16-bin derivative
   * - Die
     - 524.72 x 106.92 um
     - 588.76 x 119.88 um
   * - Macros
     - 12 bin buffers, 4 banks
     - 16 bin buffers, 4 banks
   * - ``clk`` on M5
     - x = 262.38 um
     - x = 294.40 um
   * - North pins (397)
     - x = 213.9 to 320.6 um
     - x = 285.3 to 365.6 um
   * - South pins (606)
     - x = 199.7 to 325.1 um
     - x = 199.7 to 389.1 um
   * - West pins (33)
     - y = 50.1 to 56.8 um
     - y = 50.1 to 69.8 um
   * - Clock tree cells
     - LVT
     - SLVT
   * - Scan chains
     - 16 of 799 or 800 flops
     - 16 of 915 or 916 flops
   * - Power on the workload, TT
     - 104 mW
     - 126 mW (SRAMs 110 mW)
   * - Current on each rail at 0.7 V
     - about 149 mA
     - about 180 mA
   * - Static drop inside the block, worse rail
     - 1.26% (8.9 mV)
     - 1.29% (9.0 mV)

The pins keep their layers and pitches. The supply pins are again the M9
straps, 1.6 um wide at a 10.8 um pitch, now over the longer die.

Its registers sit at these insertion delays from the clock pin (final layout's
clock tables at SS and FF, sign-off at TT). The tree is faster than the 12-bin
tile's because its cells are SLVT, so a chip that places both must balance
each to its own mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest (ps)
   * - SS
     - 263.9
     - 279.2
     - 303.6
   * - TT
     -
     - 214.8
     -
   * - FF
     - 162.1
     - 173.9
     - 194.5

Skew at the registers is 36 ps as sign-off measures it, and 72 ps over the
registers and the SRAM clock pins, where the SRAMs lead the register mean by
12 to 23 ps at FF and 25 to 47 ps at SS. The hand-off constraints carry the
port budgets resolved at the clock pin with these means, as for the 12-bin
tile.

Release 1.2: the vertex count
-----------------------------

Release 1.2 adds the vertex count to both tiles, as an ECO on their routed
layouts (``pinto_gas_eco`` and ``pinto_gas_16bin_eco``). The configuration
packet gains ``vertex_count`` in bits 143:128 and ``count_enable`` in bit 144,
and with the enable a vertex whose offset is at or above the count returns the
rank +0 (Pinto-GAS interface, sections Configuration packet and Pairs and
ranks). The last tile of the graph can then send its ranks straight to the
host's sum, and a tile wholly past the end of the graph is set to a count of 0
with the enable. Software that keeps the ignored bits at 0 sees release 1.1's
ranks. The number of rank beats, ``rank_last`` and everything at the other
ports are unchanged.

The ECO keeps the die, the pins and the abstract: ``make views`` checks that
each ECO tile's LEF is release 1.1's byte for byte, and both are. Each tile
gains 43 registers, 34 of them on the free clock in the ingress and 9 under the
apply unit's gate, on two new clock leaves. The scan chains grow to 16 of 802
or 803 flops (12 bins) and 16 of 918 flops (16 bins). The hand-off views are
written again by ``make TILE=pinto_gas_eco views`` and ``make
TILE=pinto_gas_16bin_eco views``, with the same file names, to
build/pinto_gas_eco/be/handoff and build/pinto_gas_16bin_eco/be/handoff.

The port timing moves by a few picoseconds, mostly because the new clock leaves
hang on existing branches and the rerouted nets near the new cells change their
neighbours' loads. ``make views`` tables every arc's change against release
1.1's Liberty views (view_changes_slow.tsv and view_changes_fast.tsv beside the
hand-off folder). The ports whose setup, hold or output delay moved by 1 ps or
more at either corner are these; every other port moved by less than 1 ps.
A positive figure is later, which for setup and output delay uses more of the
budget and for hold less.

.. list-table::
   :header-rows: 1

   * - Ports and arc
     - 12-bin, SS (ps)
     - 12-bin, FF (ps)
     - 16-bin, SS (ps)
     - 16-bin, FF (ps)
   * - ``edge_data`` setup
     - -4.6 to +2.9
     - -2.2 to +1.1
     - -4.4 to +4.0
     - -2.3 to +1.2
   * - ``edge_data`` hold
     - -2.6 to +3.3
     - -1.0 to +1.9
     - -1.3 to +4.2
     - -0.4 to +2.1
   * - ``edge_cfg``, ``edge_last``, ``edge_valid``, ``rst_n`` hold
     - +0.1 to +0.4
     - +0.0 to +0.2
     - +2.0 to +3.8
     - +1.1 to +1.9
   * - ``edge_valid`` setup
     - -1.5 to +1.8
     - -0.7
     - -0.3
     - -0.2
   * - ``rank_data`` output
     - +0.1 to +9.3
     - +0.1 to +4.2
     - -2.9 to +6.3
     - -1.1 to +2.8
   * - ``rank_valid``, ``rank_last`` output
     - +5.8 to +6.9
     - +2.7 to +3.4
     - +0.2 to +2.2
     - +0.1 to +1.0
   * - ``rank_ready`` setup and hold
     - -5.9 and +7.3
     - -2.2 and +3.6
     - +0.1 and +0.3
     - +0.1 and +0.1
   * - ``refill_data`` setup
     - -1.9 to +2.6
     - -0.8 to +1.0
     - -1.4 to +11.7
     - -0.6 to +4.6
   * - ``refill_data`` hold
     - -2.4 to +1.7
     - -0.9 to +0.7
     - -10.6 to +1.4
     - -4.0 to +0.6
   * - ``refill_req_valid`` output
     - +0.1
     - +0.0
     - +3.8 to +4.5
     - +2.2
   * - ``spill_data`` output
     - +0.1 to +5.1
     - +0.0 to +2.5
     - -0.4 to +0.9
     - -0.1 to +0.4

The largest, ``refill_data[12]`` in the 16-bin tile, still meets its budget,
and the hand-off read-back of each ECO tile passes against flat timing of the
same netlist (run eco-vertex-count). Register insertion, skew and power are in
that run record; they move by under 1 ps and under 1 mW.

Release 1.3: the 900 MHz grade
------------------------------

``pinto_gas_900`` is the 12-bin tile with the vertex count at 900 MHz (a
period of 1.111 ns). It drops into the 12-bin tile's place: its function,
ports, protocols, reset, port budgets (500 ps north, 650 ps south), layers,
scan ports and die are release 1.2's 12-bin tile's, and ``make views`` checks
that its abstract's outline and pins equal release 1.2's 12-bin LEF. The
abstract is in fact equal byte for byte, obstructions included, since both
block every metal up to M8 over the whole die and leave M9 to the supply pins.
``make TILE=pinto_gas_900 views`` writes the grade's hand-off views, with the
same file names, to build/pinto_gas_900/be/handoff, and the top module keeps
the name ``pinto_gas``.

The grade is laid out afresh from release 1.2's RTL, so the cells, the clock
tree and the port timing differ from the 800 MHz views. ``make views`` tables
every arc against release 1.2's 12-bin views (view_changes_slow.tsv and
view_changes_fast.tsv beside the grade's hand-off folder). A positive figure
is later, which for setup and output delay uses more of the budget and for hold
less. Most arcs got faster, because the grade is LVT where the 12-bin tile is
mostly RVT, but some outputs and refill inputs are later and must be read
against the budgets, which the grade meets at sign-off.

.. list-table::
   :header-rows: 1

   * - Ports and arc
     - SS (ps)
     - FF (ps)
   * - ``edge_data`` setup and hold
     - -181.7 to +14.5, -37.0 to +104.5
     - -77.0 to +32.5, -35.4 to +30.2
   * - ``edge_valid``, ``edge_last``, ``edge_cfg``, ``edge_keep``, ``rst_n`` setup
     - -230.1 to -70.1
     - -83.1 to -7.6
   * - the same, hold
     - +20.4 to +62.8
     - +2.2 to +14.1
   * - ``edge_ready`` output
     - -94.9 to -76.8
     - -35.6 to -32.6
   * - ``rank_data`` output
     - -103.8 to +105.0
     - -24.9 to +71.5
   * - ``rank_valid``, ``rank_last`` output
     - -87.9 to -45.4
     - -15.3 to -1.6
   * - ``rank_ready`` setup and hold
     - -35.1 to -25.2, -29.0 to +5.1
     - -10.4 to -5.3, -10.6 to +3.5
   * - ``spill_data``, ``spill_index``, ``spill_bin`` output
     - -258.3 to +50.9
     - -104.9 to +39.9
   * - ``spill_valid`` output
     - -105.4 to -78.3
     - -36.5 to -32.2
   * - ``spill_ready`` setup and hold
     - -187.3 to -179.2, +25.4 to +35.4
     - -93.9 to -92.9, +6.7 to +8.8
   * - ``refill_data``, ``refill_index``, ``refill_bin`` setup
     - -168.6 to +72.5
     - -60.9 to +36.1
   * - the same, hold
     - -80.6 to +123.9
     - -37.5 to +40.1
   * - ``refill_valid``, ``refill_req_ready`` setup and hold
     - -147.8 to -122.0, +63.6 to +84.8
     - -57.0 to -45.4, +15.5 to +26.0
   * - ``refill_ready``, ``refill_req_*`` output
     - -107.4 to +26.6
     - -37.5 to +21.1
   * - ``scan_in`` setup and hold
     - -99.7 to +5.8, +0.7 to +84.8
     - -39.6 to +15.0, -11.6 to +20.2
   * - ``scan_out`` output
     - -112.2 to -44.7
     - -48.4 to -9.4
   * - ``clk`` insertion (clock tree path)
     - -4.6 to -0.2
     - -10.6 to -3.0
   * - Minimum period of the model
     - -239.9 (974 ps)
     - -110.8 (741 ps)

Its registers sit at these insertion delays from the clock pin (the final
layout's clock tables). Skew over the registers and the SRAM clock pins is
77.5 ps at SS, and the SRAMs lead the register mean by 9.8 ps or more at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest (ps)
   * - SS
     - 285.9
     - 302.4
     - 329.0
   * - FF
     - 160.8
     - 176.2
     - 193.4

On the workload at the typical corner the grade takes 117.9 mW at 900 MHz,
against 104.2 mW for release 1.2's 12-bin tile at 800 MHz, as sign-off
measures both. Most of the rise is the SRAMs' power, which the limits scale
with the clock (100.0 mW against 89.2 mW). Leakage is 2.2 mW, 1.9% of the
total (2.1 mW and 2.1% at 800 MHz), so the grade's LVT cells add little at
the typical corner. The static drop inside the block is 1.42% (9.9 mV) on the
worse rail, against 1.26%, and each rail carries about 168 mA at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload
     - 12-bin tile, release 1.2, 800 MHz
     - Grade, 900 MHz
   * - Total
     - 104.2 mW
     - 117.9 mW
   * - SRAMs
     - 89.2 mW
     - 100.0 mW
   * - Clock network
     - 4.1 mW
     - 5.3 mW
   * - Leakage
     - 2.1 mW (2.1%)
     - 2.2 mW (1.9%)

The scan chains are 16 of 802 or 803 flops, as in the 12-bin tile with the
vertex count. SLVT cells are 5.9% of the standard cells (4,441 of 75,670), and
the grade has no RVT cell outside the port drivers that the constraints name,
which are outside the block.

The views stage checks each Liberty model's setup and hold tables against the
timer of the session that writes it, at every slew point, and replaces a table
that the timer finds more constraining (the model writer leaves out paths
through the full adders' SN-from-CON arc). In the grade's first release 1.3
views that left ``spill_ready``'s setup at SS 3.5 ps optimistic against flat
timing (106.3 ps of slack flat, 109.9 ps by the model); with the check it reads
106.9 ps, and every port figure of the four views is within the hand-off
read-back's tolerance (run handoff-model). The check also replaces tables of
the 800 MHz tiles, by up to 7.8 ps (3.3 ps in the 12-bin tiles) and only
towards more constraining, mostly ``refill_data`` and ``edge_data`` setup at
large input slews, so their Liberty files of release 1.3 differ from release
1.2's there. The port-arc changes tabled above compare each table's largest
figure; those of the ECO tiles against release 1.1's views stayed as they were,
since each ECO tile's model and its start tile's changed alike.


Release 1.4: the compact derivative
-----------------------------------

``pinto_gas_compact`` is the 12-bin tile with the vertex count at 800 MHz in a
shorter strip. Its function, ports, protocols, reset, port budgets (500 ps
north, 650 ps south), layers and scan ports are release 1.2's 12-bin tile's,
and so are the die height and the edge and order of every pin. The die is
84.08 um shorter. ``make TILE=pinto_gas_compact views`` writes its hand-off
views, with the same file names, to build/pinto_gas_compact/be/handoff, and the
top module keeps the name ``pinto_gas``.

.. list-table::
   :header-rows: 1

   * - Item
     - 12-bin tile (release 1.2)
     - Compact tile
   * - Die
     - 524.718 x 106.920 um (56,103 um2)
     - 440.640 x 106.920 um (47,113 um2)
   * - North pins, 397 (``clk`` at the midpoint)
     - x = 213.900 to 320.556 um, ``clk`` at 262.380
     - x = 171.852 to 278.508 um, ``clk`` at 220.332
   * - South pins, 606
     - x = 199.692 to 325.068 um
     - x = 157.644 to 283.020 um
   * - West pins, 33
     - y = 50.124 to 56.848 um
     - the same
   * - Supply pins, M9 straps at a pitch of 10.8 um
     - 49 VDD and 50 VSS shapes
     - 41 VDD and 42 VSS shapes

``make views`` checks the compact abstract against release 1.2's 12-bin LEF:
every pin keeps its layer, shape, direction and edge, and every pin on the
north and south edges moves by exactly -42.048 um (the change of the die's
midpoint, rounded to whole M5 and M7 track pitches), while the west pins stay.
A chip that places the compact tile therefore changes only the tile pitch along
the strip, by 84.08 um, and moves its north and south connections by 42.048 um
toward the tile's west edge.

The tile is laid out afresh, so the cells, the clock tree and the port timing
differ from the 12-bin views. ``make views`` tables every arc against release
1.2's 12-bin views (view_changes_slow.tsv and view_changes_fast.tsv beside the
compact tile's hand-off folder), each table's largest figure; a positive
figure is later. At the budgets' own loads and slews, the flat timing of the
hand-off read-back has every port's slack positive; the north outputs have the
least room, 180.1 ps at SS against 483.1 ps in the 12-bin tile, because the
apply unit, which holds the rank output register, stands west of the bank row
and drives ``rank_data`` across the north pins through weak inverters.

.. list-table::
   :header-rows: 1

   * - Ports and arc
     - SS (ps)
     - FF (ps)
   * - ``edge_data`` setup and hold
     - -137.8 to +7.8, -18.9 to +71.0
     - -66.0 to +17.5, -18.8 to +17.6
   * - ``edge_valid``, ``edge_last``, ``edge_cfg``, ``edge_keep``, ``rst_n`` setup
     - -123.6 to -28.1
     - -48.3 to -6.9
   * - the same, hold
     - +7.9 to +47.6
     - -5.2 to +10.9
   * - ``edge_ready`` output
     - -1.9 to +54.0
     - -1.1 to +12.9
   * - ``rank_data`` output
     - -13.1 to +349.1
     - -2.3 to +166.3
   * - ``rank_valid``, ``rank_last`` output
     - -24.4 to +118.8
     - -2.4 to +60.6
   * - ``rank_ready`` setup and hold
     - +157.2 to +178.8, -47.3 to -33.5
     - +91.9 to +99.9, -20.4 to -13.2
   * - ``spill_data``, ``spill_index``, ``spill_bin`` output
     - -133.6 to +312.6
     - -67.9 to +112.0
   * - ``spill_valid`` output
     - +0.2 to +61.2
     - +0.6 to +15.6
   * - ``spill_ready`` setup and hold
     - -47.9 to -31.1, +5.2 to +7.2
     - -17.7 to -11.2, -8.3 to -4.3
   * - ``refill_data``, ``refill_index``, ``refill_bin`` setup
     - -144.6 to +171.5
     - -47.4 to +85.6
   * - the same, hold
     - -155.2 to +125.5
     - -75.1 to +37.8
   * - ``refill_valid``, ``refill_req_ready`` setup and hold
     - -87.3 to -47.0, +17.2 to +48.3
     - -37.2 to -19.0, +2.4 to +12.8
   * - ``refill_ready``, ``refill_req_*`` output
     - -39.2 to +161.1
     - -15.2 to +66.6
   * - ``scan_in`` setup and hold
     - -62.6 to +46.9, -46.9 to +60.9
     - -16.6 to +26.7, -25.3 to +16.6
   * - ``scan_out`` output
     - -187.8 to +15.7
     - -103.5 to +0.9
   * - ``clk`` insertion (clock tree path)
     - -33.8 to -19.8
     - -28.4 to -11.6
   * - Minimum period of the model
     - -21.0 (1,193 ps)
     - -12.6 (839 ps)

Its registers sit at these insertion delays from the clock pin (the final
layout's clock tables). Skew over the registers and the SRAM clock pins is
63.9 ps at SS, and the SRAMs lead the register mean by 15.1 to 26.6 ps at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest (ps)
   * - SS
     - 270.2
     - 282.2
     - 296.7
   * - FF
     - 157.9
     - 164.2
     - 176.2

On the workload at the typical corner the compact tile takes 104.4 mW, against
104.2 mW for release 1.2's 12-bin tile, as sign-off measures both. The static
drop inside the block is 1.33% (9.3 mV) on the worse rail, against 1.26%
(8.9 mV), with the same current drawn from 84% of the area.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload
     - 12-bin tile, release 1.2
     - Compact tile
   * - Total
     - 104.2 mW
     - 104.4 mW
   * - SRAMs
     - 89.2 mW
     - 89.2 mW
   * - Clock network
     - 4.1 mW
     - 4.4 mW
   * - Leakage
     - 2.1 mW (2.1%)
     - 2.1 mW (2.0%)

The scan chains are 16 of 802 or 803 flops, as in the 12-bin tile with the
vertex count, and SLVT cells are 2.8% of the standard cells (2,106 of 74,392).

Release 1.5: refill owed rule and scan_en timing
------------------------------------------------

Release 1.5 changes the refill port and lays every configuration out again
(run release-1.5). What the chip sees:

* The router contract is unchanged, and a router that keeps it sees no
  change. A refill beat transferred on the edge that raises
  ``refill_req_valid``, or for a bin whose request has not yet been offered,
  is now dropped, as the interface has always required.
* Every floorplan takes its pins from release 1.1's layout of the 12-bin or
  16-bin tile. The 12-bin and 16-bin abstracts equal release 1.4's byte for
  byte, the views stage finds the ECO tiles' equal to their start tiles' and
  the grade's to the 12-bin ECO's, and the compact tile's pins moved by one
  offset on each edge against the 12-bin ECO's, as before. The compact
  abstract was not compared with release 1.4's file itself.
* The cells, the clock tree and the routing are new, so every port arc of
  the models and the hand-off constraints' sums move, and the chip must time
  against release 1.5's views. On the 12-bin tile the mean register arrival
  is 321.9 ps at SS and 194.5 ps at FF in the own clock tables, and the skew
  over registers and SRAM clock pins 76.5 ps.
* The models carry ``scan_en``'s setup and hold arcs, and the shift mode's
  hand-off constraints time ``scan_en`` with the 2 ns budget. On the 12-bin
  tile the read-back finds ``scan_en`` with 7,358 ps of setup slack and
  90.8 ps of hold slack at SS in the shift mode (48.5 ps of hold at FF), with
  the model within 1.4 ps of flat timing.
* The 16-bin tiles' SRAM clock trunk differs from the 12-bin tile's: the end
  groups of bin buffers have a chain of their own, so their SRAM clocks lead
  the register mean at FF by 12.0 ps or more. The 16-bin tile's mean register
  arrival is 252.7 ps at SS and 155.5 ps at FF in the own clock tables, and
  the skew over registers and SRAM clock pins 62.3 ps. Its least hold slack,
  +2.0 ps at FF, is the input path from ``scan_in[7]`` at the west edge's
  minimum input delay of 0, so the chip must not change ``scan_in`` earlier
  than that budget allows.
* Power on the workload at TT is 104.4 mW for the 12-bin tile and 125.7 mW for
  the 16-bin tile, as sign-off measures them.

Release 1.6: held refill request
--------------------------------

Release 1.6 changes the refill port again and lays every configuration out
again (run release-1.6). What the chip sees:

* The router contract is unchanged, and a router that keeps it sees no
  change. A refill beat for a bin whose only offered request is one held over
  from the previous pass is now dropped, as the interface requires: a bin is
  owed only once the current pass's request for it has risen.
* Every floorplan takes its pins from the same tables as in release 1.5. The
  12-bin tile's abstract equals release 1.5's byte for byte, and so does the
  16-bin tile's; the views stage finds the ECO tiles' equal to their start
  tiles' and the compact tile's pins moved by one offset on each edge
  against the 12-bin ECO's, as before.
* The 12-bin tile, its ECO and the 16-bin tiles have an SLVT clock tree; the
  grade and the compact tile keep their LVT trees. The 12-bin tile's clock
  arrives about 42 ps earlier than in release 1.5: its mean register arrival
  is 279.8 ps at SS and 180.3 ps at FF in the own clock tables (release 1.5:
  321.9 and 194.5), and the skew over registers and SRAM clock pins 71.3 ps.
  The 16-bin tile's mean is 276.2 ps at SS and 173.2 ps at FF, skew 59.6 ps,
  and the compact tile's 286.3 and 167.7 ps, skew 73.8 ps.
* The cells and routing are new, so every port arc of the models and the
  hand-off constraints' sums move, and the chip must time against release
  1.6's views. On the 12-bin tile the read-back finds ``scan_en`` with
  7,388.5 ps of setup slack and 75.7 ps of hold slack at SS in the shift mode
  (40.2 ps of hold at FF), the model within 1.7 ps of flat timing, and the
  least port hold slack 12.1 ps at FF on the west edge.
* Power on the workload at TT is 104.2 mW for the 12-bin tile, 125.8 mW for
  the 16-bin tile and 104.1 mW for the compact tile, as their sign-off runs
  measure them.
