16-bin derivative: outline and clock tree
=========================================

The derivative is the frozen RTL with ``NUM_BINS`` = 16, set by the define
``PINTO_GAS_NUM_BINS`` in its own design description. Its first synthesis gave
66,880 cells (66,900 with the tie cells that synthesis reports), 14,645
registers and 20 macros. The outline script (``scripts/derive_outline.tcl``)
applies the plan's rules to that netlist. On the 12-bin netlist it returns the
frozen outline exactly, and on the derivative's:

.. list-table::
   :header-rows: 1

   * - Item
     - 12-bin tile
     - 16-bin derivative
   * - Standard cells
     - 8,669 um2
     - 9,886 um2
   * - Macros
     - 19,797 um2 (16)
     - 26,021 um2 (20)
   * - Core area at 52%
     - 54,742 um2
     - 69,052 um2
   * - Rows (4 modulo 8)
     - 388 (104.76 um)
     - 436 (117.72 um)
   * - Core width
     - 522.558 um (9,677 sites)
     - 586.602 um (10,863 sites)
   * - Die
     - 524.72 x 106.92 um, 56,103 um2
     - 588.76 x 119.88 um, 70,581 um2

The figures are fixed in ``flow/pinto_gas_16bin.tcl``, and the die area is a
``die_area_um2`` goal of the derivative's configuration.

First layout
------------

The floorplan script placed four bin columns, two a side, with the bank row
under the clock pin. The centre section is 199.5 um wide (135.5 um in the
12-bin tile), and the rows leave a channel of 24.1 um between them. After
placement repair the groups of the flow SDC had this much slack at SS, with
ideal clocks and estimated wires:

.. list-table::
   :header-rows: 1

   * - Group
     - 12-bin (ps)
     - 16-bin (ps)
   * - accumulate_loop
     - +25.9
     - +23.4
   * - gather_read
     - +281.0
     - +181.1
   * - scatter_select
     - +39.7
     - +28.4
   * - scatter_broadcast
     - +494.9
     - +508.3
   * - scatter_stage
     - +262.6
     - +352.2
   * - ready_inputs
     - +61.4
     - +95.6

The gather read (``g_bin[2]`` to the centre register) lost 100 ps to the
longer strip and keeps 181 ps, and the 16-way scatter kept over 350 ps, so
neither risk that the plan named for the longer strip binds. The accumulate
loop binds, as in the 12-bin tile.

The clock tree was the 12-bin tile's, in LVT. Before routing its registers
arrived 347.6 to 370.8 ps after the clock pin at SS with the SRAMs hung on,
against 315.2 to 338.1 ps in the 12-bin tile: 14,645 registers over a strip
64 um longer, with 24.5 mm of clock wire for 21.1. The layout routed clean
(setup +39.7 ps, hold +8.9 ps after the ECO), and the clock scripts on its
extracted routes gave:

::

   mode   corner registers   reg min  reg mean   reg max  macros   mac min   mac max     skew  insertion
   func   slow     14645     304.1     322.8     343.7      24     276.3     317.0     67.4      343.7
   func   fast     14645     174.5     185.9     200.1      24     164.8     182.7     35.3      200.1
   PASS clock skew 67.4 ps (limit 80), insertion delay 343.7 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 3.2 ps ahead of the register mean (g_bin[0].u_buffer.memory.macro/clk, func fast), ...

That passes, but with 6.3 ps of insertion in hand, and ``g_bin[0]`` at the far
west end led the register mean at FF by only 3.2 ps. The insertion delay is
nearly all buffer delay (seven levels and the SRAM trunk), so the cause is the
speed of the tree's cells, not the floorplan: the clock pin is at the midpoint
and the registers spread over 40 ps at SS.

SLVT clock cells
----------------

The derivative's settings now build every clock buffer of the tree, the SRAM
trunk and the SRAM padding in SLVT (``clock_flavour``). The 12-bin tile keeps
LVT, and its final DEF is unchanged by the setting. With the same placement:

.. list-table::
   :header-rows: 1

   * - After routing
     - LVT tree
     - SLVT tree
   * - Insertion delay at SS (ps)
     - 343.7
     - 303.6
   * - Skew, registers and SRAM pins (ps)
     - 67.4
     - 71.6
   * - Least SRAM lead on the register mean at FF (ps)
     - 3.2
     - 11.9
   * - Largest clock slew at SS (ps)
     - 99.8
     - 70.8
   * - Setup after the ECO (ps)
     - +39.7
     - +28.5
   * - Hold after the ECO (ps)
     - +8.9
     - +7.8

The SLVT tree has more levels (9 for 7) but reaches the latest register 40 ps
sooner. At SS the SRAM pins lead the latest register by up to 71.6 ps, which
the 80 ps skew limit still holds; padding them later would shorten their lead
at FF, where the macros' input hold binds. The worst setup path of the SLVT
layout is bank 2's accumulate loop (+28.5 ps). The LVT layout's reports were
overwritten before we read its worst path, so the 11 ps difference was not
taken apart.
