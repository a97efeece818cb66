SRAM clock arrival
==================

Each SRAM clock pin of the layout of commit ae74c5f (full sign-off run full5)
was compared with the register clock pins by ``scripts/macro_clock.tcl``, which
``make signoff-scripts`` runs on the clock tables of
``scripts/clock_network.tcl`` (one timing session per mode and corner, with the
final SPEF). The script lists every clock pin that the final netlist gives the
16 macros, 20 in all, since each bank has a read clock (``rclk``) and a write
clock (``wclk``). It writes one row per pin, mode and corner to
``macro_clock.tsv`` in the sign-off folder and fails if a table, a pin or an
arrival is missing.

The Liberty views of both macros carry no internal clock latency. Their clock
pins (``clk`` of fakeram7_64x256, ``rclk`` and ``wclk`` of fakeregfile_128x64)
hold only a capacitance of 0.025 pF, a minimum period of 0.157 ns and internal
power. The timing arcs are one clock-to-read-data arc of 218 ps and the setup
and hold checks (4 and 4 in the bin buffer, 6 and 6 in the bank), with no
``min_clock_tree_path`` or ``max_clock_tree_path`` arc. The figures below
therefore take the pin arrival as the array's clock.

Arrivals are the mid points of the early and late arrivals, as the port budgets
count them. The registers arrive at 285.7, 305.2 and 325.3 ps (earliest, mean,
latest) at SS and at 163.5, 177.9 and 199.1 ps at FF. The shift mode gives the
same figures to 0.1 ps, because both modes time the clock network with
``scan_en`` free. The script's verdict on this layout was::

   PASS SRAM clock arrival at least 16.9 ps ahead of the register mean (g_bin[7].u_buffer.memory.macro/clk, func fast), at most 75.3 ps ahead of the latest register (g_bin[10].u_buffer.memory.macro/clk, func slow, limit 80)

.. list-table::
   :header-rows: 1

   * - Pin, func mode (ps)
     - SS early / late
     - SS lead on mean / latest
     - FF early / late
     - FF lead on mean / latest
   * - ``g_bank[0]`` ``rclk``
     - 259.5 / 295.9
     - 27.4 / 47.6
     - 146.5 / 166.0
     - 21.6 / 42.9
   * - ``g_bank[0]`` ``wclk``
     - 260.1 / 296.6
     - 26.8 / 47.0
     - 147.0 / 166.6
     - 21.1 / 42.3
   * - ``g_bank[1]`` ``rclk``
     - 262.9 / 299.8
     - 23.8 / 44.0
     - 148.5 / 168.3
     - 19.5 / 40.7
   * - ``g_bank[1]`` ``wclk``
     - 262.3 / 299.1
     - 24.4 / 44.6
     - 147.9 / 167.7
     - 20.1 / 41.3
   * - ``g_bank[2]`` ``rclk``
     - 248.8 / 283.6
     - 39.0 / 59.2
     - 140.4 / 159.1
     - 28.1 / 49.4
   * - ``g_bank[2]`` ``wclk``
     - 249.4 / 284.2
     - 38.3 / 58.5
     - 141.0 / 159.7
     - 27.6 / 48.8
   * - ``g_bank[3]`` ``rclk``
     - 264.9 / 302.1
     - 21.6 / 41.8
     - 149.2 / 169.0
     - 18.8 / 40.0
   * - ``g_bank[3]`` ``wclk``
     - 265.5 / 302.8
     - 21.0 / 41.2
     - 149.8 / 169.6
     - 18.2 / 39.4
   * - ``g_bin[0]`` ``clk``
     - 245.2 / 279.4
     - 42.9 / 63.1
     - 148.1 / 168.3
     - 19.7 / 40.9
   * - ``g_bin[1]`` ``clk``
     - 244.6 / 278.7
     - 43.5 / 63.7
     - 147.5 / 167.7
     - 20.3 / 41.5
   * - ``g_bin[2]`` ``clk``
     - 244.0 / 277.9
     - 44.2 / 64.4
     - 146.8 / 166.8
     - 21.1 / 42.3
   * - ``g_bin[3]`` ``clk``
     - 243.0 / 276.9
     - 45.2 / 65.4
     - 146.0 / 165.9
     - 21.9 / 43.1
   * - ``g_bin[4]`` ``clk``
     - 245.4 / 279.6
     - 42.7 / 62.9
     - 148.3 / 168.5
     - 19.5 / 40.7
   * - ``g_bin[5]`` ``clk``
     - 252.8 / 289.0
     - 34.3 / 54.4
     - 144.8 / 164.5
     - 23.3 / 44.5
   * - ``g_bin[6]`` ``clk``
     - 244.4 / 279.1
     - 43.4 / 63.6
     - 141.8 / 160.9
     - 26.5 / 47.7
   * - ``g_bin[7]`` ``clk``
     - 248.6 / 282.8
     - 39.4 / 59.6
     - 150.8 / 171.1
     - 16.9 / 38.2
   * - ``g_bin[8]`` ``clk``
     - 237.4 / 270.2
     - 51.3 / 71.5
     - 140.7 / 159.7
     - 27.7 / 48.9
   * - ``g_bin[9]`` ``clk``
     - 237.9 / 270.7
     - 50.9 / 71.1
     - 141.1 / 160.2
     - 27.2 / 48.4
   * - ``g_bin[10]`` ``clk``
     - 233.9 / 266.1
     - 55.2 / 75.3
     - 143.1 / 162.3
     - 25.2 / 46.4
   * - ``g_bin[11]`` ``clk``
     - 234.2 / 266.4
     - 54.9 / 75.1
     - 143.3 / 162.7
     - 24.9 / 46.1

Every SRAM clock pin leads the register mean, by 21.0 to 55.2 ps at SS and by
16.9 to 28.1 ps at FF, and none is more than 75.3 ps ahead of the latest
register (``g_bin[10]`` at SS), inside the 80 ps skew limit. The read and write
clocks of a bank arrive 0.5 to 0.6 ps apart, since one clock buffer drives both
pins. At FF the planned 27 ps is reached by both clocks of ``g_bank[2]`` and by
``g_bin[8]`` and ``g_bin[9]``, and ``g_bin[7]`` is the shortest at 16.9 ps. The
SS leads on the latest register of ``g_bin[10]`` and ``g_bin[11]`` are about
20 ps beyond the 55 ps at which the clock-tree stage stopped padding on
estimated wires. Note that the early and late arrivals of each pin lie 19 to
20 ps apart at FF under the 5% derates. A hold check pairs the early arrival of
the launching register with the late arrival of the SRAM, so the lead that the
write side sees is far smaller than the mid-point lead in this table (see run
hold-buffer-classes).

Commit ae74c5f changed only the hold repair at global route and in the ECO
stage, and the clock-tree stage is the same as before it. No arrival or lead in
the table moved by more than 1.5 ps from the layout of commit 30fad53, where
the bins and banks led the mean by 16.6 to 27.4 ps at FF and by at most 74.8 ps
on the latest register at SS.

The script was seen to fail on three bad copies of this layout's clock tables,
each with exit 1::

   error: .../clock_func_fast.tsv: no clock arrival at g_bank[2].u_accumulator.bank_memory.macro/wclk
   error: .../macro_clock.tsv has 79 rows, not 80
   FAIL SRAM clock arrival: 2 errors, so the leads are incomplete

The other two had ``clock_shift_slow.tsv`` removed (``is missing``) and the
arrival at the clock pin of ``g_bin[4]`` replaced by ``-`` (``no rising clock
edge reaches``).

Not checked: the macros have typical views only, so a real memory's internal
clock latency would shift every lead above by its own value.
