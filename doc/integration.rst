Pinto-GAS integration notes
===========================

Pinto-GAS is delivered as a flat hard block, placed 32 times on the chip. This
note lists what the chip needs to know to place, connect, time and power one
copy. The ports and their behaviour are in the Pinto-GAS interface; the
reasons behind the figures are in the Pinto-GAS plan.

Hand-off views
--------------

``make views`` builds them in build/be/handoff from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``pinto_gas.gds``
     - the SRAMs are empty cells named ``fakeram7_64x256`` and
       ``fakeregfile_128x64``, since the kit has no layout for them; the chip
       merge must supply them
   * - Abstract
     - ``pinto_gas.lef``
     - pins on the die edge, obstructions M1 to M7, supply pins on M9
   * - Timing
     - ``pinto_gas_slow.lib``, ``pinto_gas_fast.lib``
     - one view for each corner, each written in a session with that corner
       alone; they hold no internal clock latency of the SRAMs, whose own views
       give none
   * - Netlist
     - ``pinto_gas.v``
     - the routed netlist with scan chains stitched
   * - Parasitics
     - ``pinto_gas.slow.spef``, ``pinto_gas.fast.spef``
     - ASAP7 has one set of RC rules, so both files hold the same values
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``ports.sdc``
     - in ps and fF; they source the sign-off command's SDC procedures for the port
       budgets, which a chip flow must replace with its own clock reference

Outline and pins
----------------

The die is 524.72 x 106.92 um with the core inset by 1.08 um on every side.
The edge fetch unit's streams, ``rst_n`` and ``clk`` are on the north edge,
``clk`` at its midpoint; the spill and refill streams on the south edge; the
scan ports on the west edge. North and south pins lie over the middle 125.5 um
of their edges on M5 and M7. The block routes signals on M1 to M7 and leaves M8
and M9 to the supply. Its VDD and VSS pins are the M9 straps, 1.6 um wide at a
10.8 um pitch, which the chip's grid must reach.

Clock and timing
----------------

There is one clock, ``clk``, at 1.25 ns in functional mode and 10 ns in scan
shift, with no asynchronous domain. Port budgets count from the mean clock
arrival at the block's registers: north inputs and outputs 500 ps, south
650 ps, with a minimum of 0 ps. The insertion delay from the clock pin is at
most 350 ps at SS (325 ps measured) and about 190 ps at FF, so the chip's tree
must balance the block's clock pin against its own registers by that amount.
The ready inputs (``rank_ready``, ``spill_ready``, ``refill_req_ready``) load
their output registers in the same cycle and use most of their budget; they
must come straight from a register on the other side.

Reset and the router
--------------------

``rst_n`` is synchronous and must be low for at least 16 cycles. The same reset
must also clear the memory router's channel for this tile, before
``refill_ready`` rises again, because the tile's tag check alone cannot tell
an old answer that carries the expected bin and index from a new one. A bin
may spill at most 2^24 words (2^26 pairs) in one pass; a slice that sends more
to one bin gets wrong ranks, so the driver must split such a pass.

Test
----

Scan has sixteen chains of 799 or 800 flops from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz with ``scan_en`` high, which also opens
every clock gate. ASAP7's scan flop has only an inverted output, so each chain
inverts at every stage; the pattern at ``scan_out`` is the one at ``scan_in``
after the chain length, inverted when the length is odd. The SRAMs are not on
the chains.

Power
-----

The workload of the testbench draws about 104 mW at the typical corner, of
which the SRAMs take most (their power comes from the limits, 3 mW for each
bin buffer and 2 mW for each bank, since their views give none). The static
drop inside the block is about 1.3% of the supply on each rail against its 3%
share; the chip's grid adds its own drop above the M9 pins.
