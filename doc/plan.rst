Pinto-GAS plan
==============

Pinto-GAS is one PageRank tile of the graph analytics accelerator. On each pass
it takes the contributions that the edge fetch unit sends for the tile's slice
of vertices and sorts them into bins by destination (propagation blocking). The
newest words of each bin stay on chip and the older ones are spilled to the
memory router. After the last beat the tile gathers one bin at a time into four
accumulator banks and returns a new rank for each vertex of the slice. The
tile is one flat block in ASAP7 at 800 MHz (1.25 ns). With ``NUM_BINS`` = 12,
its only parameter, it has about 58,000 cells and 16 SRAM macros (12 bin
buffers and 4 accumulator banks). The top module, the level and the sign-off
configuration are all called ``pinto_gas``. A derivative with ``NUM_BINS`` =
16 (20 macros, about 67,000 cells) is built and signed off beside it from the
same RTL, as the level ``pinto_gas_16bin``; its own section below gives what
differs.

The ports, the packets, the arithmetic and the outcome wherever two requests meet
are in the Pinto-GAS interface, which we don't repeat here. This document is the
rest of the specification.

.. code-block:: text

   edge   --> edge_ingress --> bin_select --> scatter_bus --> bin_stage[b]
                                                                   |
                                                             bin_buffer[b]
                                                                   |
   spill  <-- spill_port <----------------------------------- bin_read_mux
                                                                   |
   refill --> refill_port ------------------------------> centre register
                                                                   | gw_* words
   rank   <-- apply_unit <-- accumulator[0..3] <-- gather_unit <---+

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Module
     - Instances
     - Job
   * - ``edge_ingress``
     - 1
     - Head and skid registers behind the registered ``edge_ready``, decoding of
       configuration packets, shadow and active configuration
   * - ``bin_select``
     - 1
     - Offset, range check, bin and local index of each lane, the staging slot
       of each pair, and the pair count of each bin for the bin manager
   * - ``scatter_bus``
     - 1
     - Registered broadcast of the four lanes, one register per column of four
       bins
   * - ``bin_stage``
     - ``NUM_BINS``
     - Two staging words of four slots for one bin, behind nine clock gates
   * - ``bin_buffer``
     - ``NUM_BINS``
     - One ``sram_64x256`` used as a circular FIFO, with its head and tail
   * - ``bin_manager``
     - 1
     - Port schedule of all bin SRAMs, fills, spill arbitration and indices,
       the stop flag, the flush and the gather sequence
   * - ``bin_read_mux``
     - 1
     - One-hot AND-OR of the bin read data along the central channel into the
       centre register
   * - ``spill_port``
     - 1
     - Spill FIFO and the ``spill_*`` output register
   * - ``refill_port``
     - 1
     - Refill requests, tag check and the refill buffer
   * - ``gather_unit``
     - 1
     - Word buffer of 8 entries that backs the gather credits, and the routing
       of pairs to banks in slot order
   * - ``accumulator``
     - 4
     - One bank: a ``sram_128x64_1r1w`` with the read, add and write pipeline and
       its forwarding
   * - ``apply_unit``
     - 1
     - Rank of each vertex, clearing of the banks, rank beats and the
       ``rank_*`` output register
   * - ``fp32_add``, ``fp32_mul``
     - 5, 1
     - Single-cycle dual-path adder (one in each bank and one in apply) and a
       three-stage multiplier
   * - ``tile_control``
     - 1
     - Reset tree and pass sequence
   * - ``clock_gate``, ``sram_64x256``, ``sram_128x64_1r1w``
     -
     - Wrappers of the kit's clock gate and of the two macros

Sizing
------

The plan let ``NUM_BINS`` take any multiple of 4 from 12 to 20, to be set after
the first synthesis so that the tile comes nearest to 50,000 cells. The full RTL
was synthesized flat at the slow corner with its registers kept, at the three
values (Sizing of NUM_BINS, in the runs):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``NUM_BINS``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 12
     - 57,983
     - 12,970
     - 28,006
   * - 16
     - 65,573
     - 14,823
     - 35,304
   * - 20
     - 73,465
     - 16,676
     - 42,613

Each column of four bins costs about 7,700 cells and 1,850 registers, mostly the
two staging words of each bin and the column's share of the scatter bus. The
rest, about 35,000 cells, is the ingress, the gather word buffer, the four
accumulate pipelines and the apply unit. No allowed value gets down to 50,000,
and 12 comes nearest. The tile is therefore built with 12 bins in three
columns, and the figures below are for 12 bins. The configuration of 16 bins
that the requirements plan is built beside it as a derivative, described in
its own section below.

A pass
------

A pass is described at the ports in the Pinto-GAS interface (section A pass).
Inside the tile it has three phases. During the scatter, beats flow from the
ingress to the staging groups at one beat a cycle, and complete words go to the
bin SRAMs. Once a bin holds more than 32 words, its oldest words are spilled. The
flush starts when the beat with ``edge_last`` leaves bin select: the partial
staging words are written, the bins are spilled down to 32 words, and the tile
waits until the last spill beat has been accepted. Then, for each bin in order,
the gather sends the bin's spilled words (from the router) and then its resident
words to the banks, and the apply step turns the bin's 1,024 sums into ranks and
clears the banks. The next bin's gather waits for that.

As an example, take ``bins_in_use`` = 12 and 49,152 pairs spread evenly. The
scatter takes 12,288 cycles. Each bin holds 4,096 pairs, or 1,024 words, of
which 992 are spilled. Each bin then takes about 1,030 cycles to gather and
1,030 to apply, so the pass lasts about 12,288 + 12 x 2,060 = 37,000 cycles,
or 46 us. Apply, at one vertex a cycle, sets the pace for sparse slices.

Data formats
------------

Beats, configuration packets, bin words and rank beats have the layouts given in
the Pinto-GAS interface (sections Ports, Configuration packet, and Bin words and
spilling). Inside the tile a pair travels in a shorter form:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Form
     - Bits
     - Fields
   * - Lane after bin select
     - 50
     - value 32, local index 10, bin 5, staging slot 3 (0 to 7 over the bin's
       two staging words)
   * - Staging slot
     - 42
     - value 32, local index 10, with a valid bit beside it
   * - Internal bin word
     - 172
     - four slots of 43 bits (value, local index, valid), slot 0 lowest

The bin SRAM stores the 256-bit slot format of the interface, with the unused
bits written as zero. A spilled word is then the stored word, and a refilled
word needs no conversion. The 172-bit form is used on the read mux, in the spill and
refill buffers and on the way to the banks.

Vertex v of a bin (its local index) lives in bank v[1:0], word v[9:3] and half
v[2], half 0 being bits 31:0. For example, local index 13 (binary 0000001101)
is in bank 1, word 1, bits 63:32. Four consecutive vertices fall in four banks,
and word k of all four banks holds vertices 8k to 8k+7.

Arithmetic and order of additions
---------------------------------

The arithmetic is IEEE binary32 with the rules in the Pinto-GAS interface
(section Arithmetic). The sum of a vertex is the left fold of its contributions
in arrival order, from +0, and the stages keep that order for each vertex:

* Bin select numbers the pairs of each bin in lane order, and the staging group
  fills slots in that order. Word k of a bin holds its pairs 4k to 4k+3.
* A bin buffer is a FIFO. Spill takes the oldest words with rising indices, and
  the router returns them in index order.
* The gather sends the refilled words of a bin first and then its resident
  words from head to tail, which is arrival order.
* Within a word, pairs that meet in one bank go one a cycle in slot order.
* In a bank, an update whose word is still in flight takes the newest in-flight
  value. Back-to-back updates of one vertex are added in order without a
  stall.

The ranks therefore don't depend on stalls, spill timing or router latency, and
the reference model computes them with no knowledge of bins. The rank is a
multiply, rounded, then an add, rounded, in separate units.

Pipelines
---------

Scatter
~~~~~~~

An accepted beat reaches its staging registers in exactly 4 cycles when the
ingress holds no older beat and no stop is raised. The complete word is written
to the bin SRAM in the cycle after that.

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - Cycle
     - Unit
     - Register
     - Work before it
   * - 1
     - ``edge_ingress``
     - head register (accept register)
     - the handshake on ``edge_valid`` and ``edge_ready``
   * - 2
     - ``bin_select``
     - lane registers, pair counts
     - offset, range check, bin, local index, slot, count per bin
   * - 3
     - ``scatter_bus``
     - column registers, lane hits per bin
     - one-hot slot, bin compare
   * - 4
     - ``bin_stage``
     - staging slots
     - slot load from the four lanes
   * - 5
     - ``bin_buffer``
     - SRAM write
     - oldest staging word, unused slots zero

A staging group can take all four lanes in one cycle into any of its eight slots,
so a beat is never split. The slot of each pair is counted on from the bin's
previous pair in bin select, which is why the staging groups need no counters of
their own. After the last beat, each bin's next slot moves on to a word boundary,
because the flush writes the partial word out.

Bin buffer port schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Each bin SRAM has one port, and the bin manager owns its schedule. Bin select
registers the number of pairs each bin receives three cycles before the SRAM
write of the word they complete, so the manager keeps an exact copy of the
occupancy of each staging group and of each fill. Each cycle it chooses for each bin
one of three actions:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Action
     - When
   * - Write
     - the staging group holds a complete word (or any pair during the flush),
       and no read was granted
   * - Read
     - a spill was granted, or the gather issues a resident word of this bin
   * - Nothing
     - otherwise

A spill read is granted only into a cycle where the staging group can hold its
complete word one more cycle, that is, where the staged pairs plus the pairs
arriving stay within the group's eight slots. The read then takes the port ahead
of the write. Without this rule, four bins that complete words on the same cycle
would block the spill one cycle in four and cap the scatter at 3 pairs a cycle.

Spill and stop
~~~~~~~~~~~~~~

A bin is spilled while its fill is above the high-water mark of 32 words. The
tile thus keeps the newest min(W, 32) words of a bin of W words and spills the
oldest max(0, W - 32). One word a cycle is spilled, in round robin over the bins
above the mark, and each spill read needs a credit of the spill FIFO.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Work
   * - S1
     - ``bin_read`` of the bin manager
     - grant, spill index of the word (the bin's count before this read)
   * - S2
     - SRAM read
     - the bin's oldest word
   * - S3
     - centre register, ``spill_push``
     - AND-OR to the centre
   * - S4
     - spill FIFO entry
     -
   * - S5
     - ``spill_*`` port register
     - loaded while ``spill_ready`` is high or the register is empty

A credit comes back in the cycle after S5 loads the word, 5 cycles after its
grant, and the FIFO has 5 entries, so the spill runs at one word a cycle while
``spill_ready`` stays high. The index counter of each bin is 25 bits, cleared at
the end of the pass and on reset.

The ingress stops passing beats on from its head register while any bin's fill
is above the stop mark of 59 words. The stop flag is registered twice (once per
bin, then as their OR) before it reaches the ingress, so two more beats can
leave the ingress after a fill passes the mark. At worst all their 8 pairs go to
one bin, and its staging group can hold 8 pairs that are not in the fill yet.
These 16 pairs make at most 4 words, so a bin that trips the mark at 60 words
ends with at most 64, its capacity. The head and skid registers then fill and
``edge_ready`` falls. If ``spill_ready`` stays low, the tile waits with no bin
above 64 words and resumes when the router takes beats again.

Gather and refill
~~~~~~~~~~~~~~~~~

The gather starts when the flush has drained: staging empty, no bin above 32
words, and all spill beats accepted. It takes the bins in order, and when the
gather of a bin that spilled starts, the refill port requests that bin's words
(count = the bin's spill index). A refill beat is registered at the pins, checked
against the bin and index owed next, and stored in a 4-entry refill buffer if it
matches. Any other beat is dropped. The port keeps one bit a bin, set in the
first cycle of an offer for that bin (``refill_req_valid`` high after a cycle
with it low) and cleared when the next gather starts, and a bin is owed only
with its bit set. A request of the previous pass that the router has not yet
accepted at gather start is still offered, but sets nothing, so the bin is
owed again only once the new pass's request for it is offered. The check runs
in the cycle after the transfer, so a beat taken on the edge that raises
``refill_req_valid`` meets a clear bit and is dropped. ``refill_ready`` is high whenever a beat
accepted now will find room two edges later.

For bin b the bin manager sends the refilled words and then the resident words,
head to tail, one a cycle over the ``gw_*`` words. An empty bin sends one word
with no valid slot. The last word carries ``gw_last``, and the last bin
``gw_final``. The sender holds 8 credits, one for each entry of the gather
unit's word buffer. A credit comes back at most 4 cycles after the word that used
it was issued, so the credits don't throttle a steady stream. The next bin starts
when the apply step reports ``bin_done``.

Accumulate
~~~~~~~~~~

The accumulate pipeline runs from the bin SRAM read to the bank write in 6
cycles, against the bound of 7 that the architecture sets. Its stages are:

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Stage
     - Unit
     - Register at its end
     - Work
   * - G1
     - ``bin_buffer``, ``bin_read_mux``
     - centre register, which drives ``gw_data``
     - SRAM read, one-hot AND-OR to the centre. A refilled word enters the same
       register through the last OR.
   * - G2
     - ``gather_unit``
     - bank registers
     - routing, each bank takes its lowest pending slot
   * - G3
     - ``accumulator``
     - read stage
     - bank read issue, compare with the updates in flight
   * - G4
     - ``accumulator``
     - operand register
     - read data, or the newest in-flight word
   * - G5
     - ``accumulator``
     - result register
     - single-cycle add, whose result feeds back to its operand select
   * - G6
     - ``accumulator``
     - (register file)
     - write masked to the update's half

A word is routed in the cycle after it arrives when the gather unit's buffer is
empty. The buffer only fills when pairs of one word meet in one bank, which
takes one extra cycle for each extra pair in that bank.

The forwarding compares whole words. An update counts as in flight up to and
including the edge of its write, and the comparison is made at read issue (G3),
so a read on the edge of a write to the same word is not used. The register
file returns X in that case in our models. Each write is masked to its half with
``wmask``, and updates to the two halves of one word don't overwrite each
other. A vertex repeated in back-to-back words does not wait, which the throughput
needs because the order of additions is fixed. Trial synthesis at the slow
corner closed the G5 loop at 1.25 ns with a few picoseconds to spare, and the
trial placement with about 25 ps. It is the path to watch after the tree and
routing. If the loop cannot be closed there, the fallback is a two-stage adder
with a stated stall of one cycle for a vertex repeated at distance one, and the
throughput goal then stays open with its measured figure.

Apply
~~~~~

Apply handles one vertex a cycle in vertex order. It reads word k of all four
banks at once, clears it on the next cycle, and sends its eight sums through the
multiplier and adder. A word is read once in 8 cycles, and a bin takes 128 x 8 =
1,024 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Cycle
     - Register
     - Work
   * - A1
     - ``apply_read``, ``apply_read_word``
     - word issue, once the beat buffer has room for both of its beats
   * - A2
     - bank read stage
     - register file read
   * - A3
     - bank operand register
     - read data, and the zero write of the word on the same edge
   * - A4
     - ``sum``
     - vertex select, bank v[1:0] and half v[2]
   * - A5 to A7
     - ``fp32_mul`` stages
     - damping x sum
   * - A8
     - ``rank``
     - teleport + product
   * - A9
     - beat buffer (4 entries)
     - four ranks packed, lowest offset in bits 31:0
   * - A10
     - ``rank_*`` port register
     - loaded while ``rank_ready`` is high or the register is empty

Because a word is read only when there is room for both of its beats,
``rank_ready`` does not stall the arithmetic. ``rank_last`` is set on the last beat
of the final bin, and ``pass_done`` follows its acceptance.

After reset, apply writes zero to all 128 words of each bank (128 cycles) and
then raises ``acc_ready``. No gather word is sent before that.

Configuration
-------------

The rules are in the Pinto-GAS interface (section Configuration packet). The
ingress keeps a shadow and an active copy of ``base``, ``damping``,
``teleport`` and ``bins_in_use``, and clamps ``bins_in_use`` to 1 to
``NUM_BINS`` as it loads it. A packet always loads the shadow. Between passes it
also loads the active copy, so the last of several packets wins. The pass opens
when its first data beat, or a packet with ``edge_last``, leaves the head
register, and from then on the active copy is frozen. At the end of the pass the
active copy takes the shadow. ``damping`` and ``teleport`` go to the apply unit
and stay stable until the pass ends.

``edge_ready`` is a register whose next state includes an accepted
``edge_last``, so it is low in the cycle after that beat and stays low until the
end of the pass. It rises 2 cycles after the final rank beat is accepted. A beat
offered after ``edge_last`` waits at the port (design review, R2-1).

Reset
-----

``rst_n`` is synchronous and there is one clock, which gives the tile one reset
domain. ``tile_control`` registers ``rst_n`` at its pin, passes it through a
trunk register for the west, centre or east of the strip, and then through one
local register for each group:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Local reset
     - Drives
   * - ``rst_ingress``
     - ``edge_ingress`` and ``bin_select``
   * - ``rst_column[c]``
     - the scatter column register, staging groups and bin buffers of column c
   * - ``rst_manager``
     - ``bin_manager``
   * - ``rst_spill``, ``rst_refill``
     - ``spill_port``, ``refill_port``
   * - ``rst_gather``, ``rst_apply``
     - ``gather_unit`` with the banks, ``apply_unit``
   * - ``rst_control``
     - the pass sequence in ``tile_control``

Each local reset is three registers deep. Counting the edge that first samples
``rst_n`` low as the first, the local resets are high after the third edge and
the registers they clear change on the fourth. That is also when the handshake
outputs fall (Pinto-GAS interface, section Reset). Each clock gate has its local
reset in the enable, and the gate's latch is open while ``clk`` is low, so it
passes the fourth edge as well and a gated register is cleared on the same edge
as the others. The control registers have a synchronous reset, and pipeline
registers without one are qualified by a valid bit that has one. No pipeline
needs to be flushed, and a reset of one cycle would clear the tile. After
``rst_n`` is sampled high again, the local resets fall on the second edge after
that one, and ``edge_ready`` and ``refill_ready`` rise on the third, within the
8 cycles that the interface allows.

The interface asks for 16 cycles. That covers the 4 edges above with room for a
deeper reset tree if the layout needs more stages along the strip, and gives the
router's channel for the tile, which ``rst_n`` also resets, a fixed window to
discard the answers it still owes. The SRAM contents are not reset. Fills,
heads, tails, spill indices, credits and the configuration are, and the banks
are cleared by apply before the first gather.

Clock gates
-----------

The gates are ``clock_gate`` wrappers of the kit's ICG. Their test enable is
``scan_en``, which opens them all during shift.

.. list-table::
   :header-rows: 1
   :widths: 25 10 30 35

   * - Group
     - Gates
     - Registers
     - Enable
   * - Staging slot
     - 8 a bin, 96
     - the 42 data bits of one slot
     - reset, or a lane loading that slot
   * - Staging control
     - 1 a bin, 12
     - the slots' valid bits and the write pointer
     - reset, a lane hit or a write
   * - Accumulate pipeline of a bank
     - 4
     - G3 to G6 and the forwarding history
     - reset, an update, an apply read or any stage busy
   * - Apply unit
     - 1
     - the whole unit, the multiplier included
     - reset, the post-reset clear, or any step busy

A gate on each staging slot replaces the load enable of its 42 data bits, each
of which would otherwise need a multiplexer that feeds the bit back. The staging groups are
idle for most of a pass in a sparse slice and for all of the gather and apply,
which is where most of the saving lies.

Scan and modes
--------------

All flops are scan flops (the ``SDFH`` cells of the kit) on 16 chains,
12,970 flops in all, and a chain holds 810 or 811. The chains are stitched by
location after the first global placement: the flops are cut into 16 bands from
north to south, and each chain runs east along the upper half of its band and
back west along the lower half, which brings both ends to the west edge. The SRAMs
have no scan pins and are on no chain. ``SDFH`` has only an inverted output, so
each hop inverts, and a pattern comes out inverted when the chain length is odd.
``scan_en`` has a buffer tree. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread, which the sign-off configuration lists as inserted at
layout.

There are two sign-off modes and one more SDC for the flow:

.. list-table::
   :header-rows: 1
   :widths: 12 25 13 20 30

   * - Mode
     - SDC
     - Period
     - ``scan_en``
     - Used by
   * - func
     - ``constraints/func.sdc``
     - 1.25 ns
     - 0, by case analysis
     - sign-off
   * - shift
     - ``constraints/shift.sdc``
     - 10 ns
     - free, 2 ns input budget
     - sign-off
   * - flow
     - ``constraints/flow.sdc``
     - 1.25 ns
     - free
     - placement, tree and routing

With ``scan_en`` held at 1, the timer passes no edge through a clock gate, so a
flow that timed the shift mode that way would leave the gated registers without
hold repair (design review, DR-11). The flow therefore times one SDC with
``scan_en`` free, which covers both the functional and the shift paths. The
shift mode of sign-off leaves ``scan_en`` free as well. It rises before the
first shift cycle and falls after the last, so its paths to the flops' SE pins
and to the clock gates' test enables are timed at 10 ns with the west edge's
2 ns budget, beside the shift paths, and the gated registers keep their clock.
The functional mode holds it at 0, as the chip does in mission mode. All
three share the port environment of the limits: drivers, loads, 5% derates on
cells and nets, 10% on the macros' typical-only views, and the port budgets.
Budgets count from the mean clock arrival at the registers, and the SDC is read
again once the tree is built so that they follow it.

Floorplan
---------

Outline
~~~~~~~

The outline comes from the areas at 52% utilization (standard cells and macros
over the core) and an aspect ratio of 5:1. The core height is rounded to a row
count of 4 modulo 8, because the macros' M4 pins are on tracks only when the
south core edge lies half a track past a 0.048 um step and the north edge on
one. The plan's estimate of the standard cells gives the first column below.
The synthesized netlist's area gives the second column for the netlist of the
frozen RTL. The RTL was frozen at commit 921cd08, and the outline with it. The
flow settings now hold that outline as fixed figures (a core of 522.558 um, or
9,677 sites, by 388 rows), so a later synthesis change cannot move it. The
floorplan check holds every layout to exactly this outline and reports its
utilization against the 52% target, both for the synthesized netlist and for
the placed cells (56.1% in the final layout, after scan, the clock tree and
repair).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Plan estimate
     - Frozen netlist
   * - Bin buffers, 12 x 33.25 x 46.8 um
     - 18,673 um2
     - 18,673 um2
   * - Accumulator banks, 4 x 8.36 x 33.6 um
     - 1,124 um2
     - 1,124 um2
   * - Standard cells
     - 7,000 um2 (50,000 at about 0.14 um2)
     - 8,669 um2 (59,063 cells)
   * - Core area, the sum over 0.52
     - 51,530 um2
     - 54,743 um2
   * - Core height, sqrt(area / 5) rounded to rows of 0.27 um
     - 102.6 um (380 rows)
     - 104.76 um (388 rows)
   * - Core width, area over height
     - 502.3 um
     - 522.56 um
   * - Die, with a margin of 1.08 um on each side
     - 504.5 x 104.8 um
     - 524.72 x 106.92 um

The rest of this section uses the frozen outline.

Macros
~~~~~~

The bin buffers stand in two rows, the north row flush with the north core edge
and the south row flush with the south core edge, where the rows beside them
keep their taps. A column is two face-to-face pairs, one in each row, whose pin
edges share a vertical pin channel of 30.24 um. The column's four staging groups
sit in that channel, and a column is 2 x 33.25 + 30.24 = 96.77 um wide. Half the
pairs stand on each side of the centre section, so the section and its bank row
sit under the clock pin. With ``NUM_BINS / 4`` = 3 columns, the middle column is
split: its north pair stands west, next to the west column, and its south pair
east, next to the east column. The centre section then spans x = 194.6 to
330.1 um (135.5 um), and the farthest read pin is about 213 um from the centre
register. With 16 bins the same rule gives two whole columns a side.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Row
     - West macro of a pair
     - East macro of a pair
     - Read pins
   * - North
     - MY (pins on its east edge)
     - R0 (pins on its west edge)
     - at the south end, next to the central channel
   * - South
     - R180 (pins on its east edge)
     - MX (pins on its west edge)
     - at the north end, next to the central channel

The bin buffers keep to this orientation family because their supply pins are
horizontal M4 stripes that the vertical M5 straps must cross. Their signal pins
are all on one vertical edge in M4, with the read data in the 12.3 um at one end
and the write data in the middle. The pin channel holds the 1,380 flops of four
staging groups (about 500 um2, and 1,200 um2 with their load logic) at about 40%
density, which leaves room for the hold cells at the macro inputs and for the
2,080 macro pins that enter it.

The rows leave a channel of only 104.76 - 2 x 46.8 = 11.2 um between them (232
M4 and 174 M6 tracks). The scatter lanes (about 200 wires) and the read mux (172
wires on each side) therefore also run on M6 over the macros, which block only
M1 to M4.

The four accumulator banks stand in one row in the middle of the centre
section, as two face-to-face pairs (MY and R0), at x = 212.3, 241.4, 271.1 and
301.1 um, centred on the core's height and within 1.5 um of the die's midpoint.
The gaps of 20.8 to 21.6 um are at least the 19.98 um that an accumulator needs.
The bank abstract leaves an unblocked M4 strip beside its pins, with its own
supply stripes in it. Each bank therefore takes the nearest site where its pin
edge lies 0.018 to 0.020 um inside an M5 track and at least 1 um from every M5
strap, because banks placed otherwise left 793 router markers along their pin
edges in the first full pass. The gather unit and apply unit sit around the
banks, the ingress and bin select next to the north pins, and the spill and
refill ports next to the south pins. The macros have a keep-out of 2.16 um for
the rows.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 15 35

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - ``clk``, ``rst_n``, ``edge_*``, ``rank_*``
     - 397
     - over the centre section less 5 um at each end (125.5 um) on M5 and M7,
       0.63 um apart on each layer, ``clk`` at the midpoint of the edge
   * - South
     - ``spill_*``, ``refill_req_*``, ``refill_*``
     - 606
     - over the same 125.5 um on M5 and M7, 0.41 um apart on each layer
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - in the 6.8 um between the two rows' keep-outs, on M4 and M6, 0.40 um
       apart on each layer

Timing budgets
--------------

Ports
~~~~~

North inputs arrive 500 ps after the clock and south inputs 650 ps, and outputs
have the same budgets, so the inputs other than the ready inputs are registered
next to their pins and the outputs come straight from registers. Each ready input
must load its own output register in the same cycle, or a stream would carry a
beat only every other cycle (design review, DR-4). ``edge_valid`` and
``edge_last`` also feed the next state of ``edge_ready``. Those paths have the
period less the input delay and the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Input
     - Budget
     - Loads
   * - ``spill_ready``
     - 1.25 - 0.65 - 0.03 = 0.57 ns
     - about 210 enables of the spill register and the FIFO's read side
   * - ``refill_req_ready``
     - 0.57 ns
     - the ``refill_req_valid`` register
   * - ``rank_ready``
     - 1.25 - 0.50 - 0.03 = 0.72 ns
     - about 135 enables of the rank register and the beat buffer
   * - ``edge_valid``, ``edge_last``
     - 0.72 ns
     - 524 enables of the ingress registers, and ``edge_ready``

A fan-out of 500 takes four levels of buffers at about 35 ps, and the enables
themselves fit easily. In the trial placement ``spill_ready`` was the tightest,
using about 0.45 ns of its 0.57 ns through the FIFO's count.

Gather read
~~~~~~~~~~~

G1 has one cycle from the SRAM clock to the centre register. The read pins of
the outer east column are up to about 260 um from the centre register.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item at SS
     - ps
   * - Period
     - 1,250
   * - Setup uncertainty
     - -30
   * - SRAM clock to output, 218 typical with the 10% derate
     - -240
   * - SRAM clock ahead of the flops (see Clock tree)
     - +25
   * - Setup of the centre register
     - -30
   * - Left for the AND-OR and 260 um of wire
     - 975

That is about 3.7 ps/um with the gates included. The trial placement used about
700 ps of it. A refilled word joins at the last OR, next to the register, which
costs about 15 ps.

Scatter
~~~~~~~

Cycle 2 holds the deepest logic of the scatter (a 32-bit subtract, the range
check and the slot of each pair, about 28 levels) and sits next to the north
pins, beside the ingress. It is the tightest path of the scatter, with tens of
picoseconds to spare in the trial placement. From bin select to the staging of
the outer east column is about 260 um along the strip and up to 55 um across it.
The column register splits that into two hops of about 160 um, each with only a
few levels of decode, and both had over 200 ps to spare. Each lane bit of bin
select fans out to three column registers, and each column register to four
staging groups.

Clock tree
----------

The register tree is built by the tree builder from the ``clk`` pin at the
north midpoint, with BUFx4 to BUFx12 buffers and the clock wires estimated on
M5. It has about 800 buffers, most of them leaves, and is 6 to 7 levels deep.
The builder balances the branches behind the 153 clock gates against the free
ones. Before the SRAMs are added, the registers arrive within 16 ps of each
other at SS, 318 to 334 ps after the clock pin.

We first built the tree that this plan drew: a trunk of BUFx12 buffers along
the central channel with taps at the columns and the centre. It reached the far
column taps at 170 to 194 ps at SS and the gated staging registers of the far
columns at about 385 ps. Padding every other group up to them would break the
350 ps insertion limit, so the builder's tree is kept for the registers.

SRAM clock pins
~~~~~~~~~~~~~~~

The SRAM clock pins are taken off the clock net before the tree is built. They
get a trunk of their own, which starts at one BUFx12 on the clock port's net
beside the root buffer, so the register tree gains a single pin (about 4 ps
later everywhere). The trunk runs east and west along the central channel with
BUFx16f nodes. Macro columns within 100 um of each other share a node, and the
stretch up to a node is split evenly into pieces of at most 110 um. Each macro
has a BUFx12 at its clock pin, driven from its node. The 16-bin tile's strip is
longer, and its trunk differs by three tile settings: columns within 60 um
share a node, the nodes are BUFx12f, and the farthest group on each side has
a chain of its own from the trunk's first buffer, so that it waits on no
nearer node's load (16-bin derivative, Clock tree).

In the first full pass each macro's buffer hung on a trunk net of the register
tree instead. Its wire loaded that net by up to 30 fF and made the gated
staging registers below it 50 ps late at SS, which gave 90 ps of skew and
369 ps of insertion.

Each SRAM branch is padded with BUFx2 cells until its pin is about 27 ps ahead
of the register mean at FF, where the macros' 50 ps input hold binds (design
review, DR-10):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Flop to SRAM input, at FF
     - ps
   * - Required: macro hold 50, hold uncertainty 10
     - 60
   * - Clock to output of an LVT scan flop, 45 with the 5% early derate
     - 43
   * - Wire to the macro pin
     - 5
   * - OCV on the clock paths that the two do not share
     - -8
   * - SRAM clock ahead of the flops
     - 27
   * - Slack, 43 + 5 - 8 + 27 - 60
     - 7

The SRAM trunk holds more wire than the register tree, so at SS the SRAMs are
further ahead. Padding therefore also stops while a pin is more than 55 ps
ahead of the latest register at SS, which keeps 25 ps of the 80 ps skew limit
for what routing changes. The SS bound binds first, so after routing the SRAMs
lead the mean by only 1.5 to 12.6 ps at FF, and hold repair adds delay cells
at the macro inputs for the rest. From SRAM to flop, the read data leaves
218 x 0.9 = 196 ps after the SRAM clock, which keeps about 150 ps of hold.

Skew
~~~~

Skew is at most 80 ps across all flops and SRAM clock pins, with each macro's
internal clock latency from its Liberty view (zero in these views). Our own
script reports it at each corner and mode, with the arrival of each macro
against the minimum, mean and maximum of the flop arrivals. Port capture
registers are not treated apart from the rest: after routing they lie within
22 ps of the register mean at every corner, inside the sign-off window of
30 ps. The figures of the trial route with this tree (run clock-trunk in the
runs) are:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - After routing, ps
     - SS
     - FF
     - TT
     - Limit
   * - Skew, registers and SRAM pins
     - 56.6
     - 29.2
     -
     - 80
   * - Insertion delay
     - 333.4
     - 192.4
     -
     - 350 at SS
   * - SRAM pins ahead of the register mean
     - 12.0 to 28.2
     - 1.5 to 12.6
     -
     - about 27 at FF
   * - Port capture registers from the mean
     - -9.7 to 21.4
     - -3.3 to 8.7
     - -5.5 to 12.5
     - 30
   * - Largest slew at a clock pin
     - 50.6
     - 29.1
     - 36.5
     - 60 at TT

The macros' Liberty views have no clock tree path arc, so each SRAM clock pin's
arrival is taken as its array's clock. Our own macro clock script lists every
SRAM clock pin of the final netlist, a bank's read and write clocks apart, in
both modes at SS and FF, and fails where a pin has no arrival. In the final
layout (commit ae74c5f, run full5) every SRAM clock pin leads the register mean
by 16.9 to 28.1 ps at FF and by 21.0 to 55.2 ps at SS, on means of 177.9 ps and
305.2 ps. Four pins reach the planned 27 ps at FF and ``g_bin[7]`` is the
shortest at 16.9 ps. The largest lead on the latest register is 75.3 ps
(``g_bin[10]`` at SS), inside the 80 ps limit. A bank's read and write clocks
share one buffer and arrive within 0.6 ps of each other (run macro-clock).

Hold budget
-----------

Hold buffers and delay cells must stay under 10% of the standard-cell area,
which is 700 um2 with the plan's estimate and 870 um2 with the trial netlist.
Delay cells (HB1xp67 to HB4xp67) are allowed in hold repair for this, since they
give the most delay for their area.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Source
     - Estimate
     - um2
   * - Flop to SRAM inputs, 3,744
     - met by the early SRAM clock, one HB1xp67 (0.058 um2) for the tenth of
       the inputs driven from another tap
     - 20
   * - Input ports, 553 (R2-2)
     - one delay cell a port at most, see below
     - 40
   * - Scan hops, 12,970
     - one HB1xp67 on a quarter of them, where a hop crosses leaves or enters
       a gated branch
     - 190
   * - Functional paths across taps
     - kept in reserve
     - 100
   * - Total
     -
     - 350

The ports were left out of the first budget (design review, R2-2). The
functional inputs have a minimum delay of 0 ns. If it were counted from the clock
pin, a capture register at the FF insertion of about 190 ps would need
190 + 10 (uncertainty) - 5 (hold time) - 15 (input buffer and wire) = 180 ps of
delay, 6 HB4xp67 (30 ps and 0.10 um2 each at FF) or 0.61 um2 a port, and 550
ports would take 340 um2, half the cap. With BUFx2 cells (13 ps, 0.073 um2) it
would be 14 a port and 560 um2, four fifths of the cap. Sign-off counts
port budgets from the mean register arrival instead, and holds port registers
to within 62.5 ps of it in func mode. What is left per port is the hold
uncertainty, the capture flop's hold time and its lateness against the mean,
less the input buffer and wire, about 15 ps or one delay cell. The tree leaves
the port capture registers within 22 ps of the mean at every corner, and delay
cells take whatever is left. The insertion delay at FF is
kept low as well, because the edge fetch unit and the router see the tile from
its clock pin. The share is measured by the hold-buffer share script after the
tree and after routing, and the figures are recorded in runs.

Hold is repaired twice, after the clock tree on placement estimates and in the
ECO stage on the extracted routes, and not at global route. Parasitics from the
global routes put the worst hold about 30 ps below what the extracted routes
gave, and the delay cells that the difference asked for stayed on paths that
setup needs (run hold-after-routing).

The final layout has 7,462 hold buffers, 538.9 um2 or 4.93% of the
standard-cell area, under the 10% cap but above the 350 um2 estimate. The
hold-buffer script sorts them by the class of the shortest path through each.

.. list-table::
   :header-rows: 1

   * - Class
     - Estimate (um2)
     - Final layout (um2)
     - Cells
   * - Registers to SRAM inputs
     - 20
     - 215.9
     - 2,372
   * - Scan shift
     - 190
     - 200.9
     - 3,338
   * - Input ports
     - 40
     - 97.7
     - 1,362.5
   * - Register to register
     - 100
     - 24.3
     - 389.5
   * - SRAM outputs to registers
     - 0
     - 0
     - 0

A buffer on paths of two classes counts half in each. Hold does not collect on
the SRAM read side, where the read data leaves 196 ps after the SRAM clock. It
collects on the write side: 2,267 delay cells sit on the 2,016 bin write-data
bits that a staging mux drives. The estimate counted on the SRAM clock being
19 ps ahead of the staging registers, but a hold check pairs the register's
early arrival with the SRAM's late one, and at FF these lie 19 to 20 ps apart,
so the earliest staging register arrives between 9.4 ps before and 0.7 ps after
the bin clock's late arrival and each bit is 11 to 21 ps short before padding
(run hold-buffer-classes).

Power grid
----------

The grid has rails on M1 and M2 along each row, vertical straps on M5 over the
rows and the macros, horizontal straps on M6, and a coarse mesh of M8 and M9
whose M9 straps are the block's supply pins. M7 carries only signals and the
vias of the strap stacks. M6 and M8 both run east and west, and the stacks join
M5 straight to M8 where they cross, and the M8 straps lie in the gaps between M6
pairs to leave room for the stacks' M6 pads. The bin buffers' supply pins are
horizontal M4 stripes, 62 of each net, which the M5 straps cross and join with
V4 cuts. Cut pitches of 0.078 um (M5 to M8) and 0.114 um (M8 to M9) keep the
stacked vias at the deck's spacing. Each stack from M5 to M8 is limited to 8
rows of cuts (0.6 um). A stack that fills the whole crossing with the 1.6 um M8
strap has M6 pads 1.536 um tall, over the deck's 0.64 um, and its V7 end cuts
are not enclosed by M7; the first full sign-off found 437 and 86 such markers.

The drop limit is 3% of 0.7 V, or 21 mV on each rail, with 3 mW on each bin
buffer and 2 mW on each bank, 44 mW in all. A bin buffer draws 2.8 uA/um2. The
logic's power is known only once the workload has been simulated, so we allow
100 mW for it and size the grid for a hot spot of 6 uW/um2 (8.6 uA/um2), three
times the bin buffer's density. A strap of resistance r per um that collects j
per um and is fed every L um drops j r L^2 / 8 at its middle. With the M5 and
M6 pitch P and the M8 and M9 pitch 2P, the M5 straps are fed where they cross
M8, so L = 2P for them. The sheet and via resistances are those that sign-off
uses for ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 46 24 10 20

   * - Part of the path
     - r, j
     - L
     - Drop at P = 5.4 um
   * - Rails, M1 and M2 in parallel
     - 27.9 Ohm/um, 4.6 uA/um
     - P
     - 0.47 mV
   * - Stack from a rail to M5 (V2, V3 and V4, 46 Ohm), 25 uA
     -
     -
     - 1.16 mV
   * - M5 strap, 0.12 um wide
     - 3.9 Ohm/um, 46 uA/um
     - 2P
     - 2.61 mV
   * - Stack from M5 to M8 (28 Ohm a cut, 8 cuts), 0.5 mA
     -
     -
     - 1.76 mV
   * - M8 strap, 1.6 um wide
     - 0.25 Ohm/um, 93 uA/um
     - 2P
     - 0.34 mV
   * - V4 cuts into a bin buffer's stripes, 4.3 mA over 372 cuts of 11.8 Ohm
     -
     -
     - 0.14 mV
   * - Total
     -
     -
     - 6.5 mV

The M5 term grows with the cube of P, since both its current and the square of
its feed distance grow with P. At P = 10.8 um it alone would be 21 mV, the whole
limit, and the total about 31 mV, so the grid uses P = 5.4 um, with M8 and M9 at
10.8 um. That keeps the estimate under a third of the limit for about 6% of
the M5 tracks and 12% of the M6 tracks. The chip's grid adds its drop above
the M9 pins, and the 3% is this level's share.

16-bin derivative
-----------------

The derivative is the configuration that the requirements plan for: 16 bins,
so 16 bin buffers and the same 4 accumulator banks, 20 SRAM macros and 16,384
vertices a tile, at the same rate of four pairs a cycle. It is the frozen RTL
with ``NUM_BINS`` = 16. The top and the bench read the bin count from the
define ``PINTO_GAS_NUM_BINS`` (12 when it is not given), and the derivative's
design description sets it, so synthesis, equivalence, the bench, mutants and
coverage all see 16 bins from the same sources. The 12-bin tile is built from
the same files with no define, and gives release 1.0's netlist and final DEF
byte for byte.

Only a short settings file differs between the two tiles (``flow/pinto_gas.tcl``
and ``flow/pinto_gas_16bin.tcl``): the build folder, the define, the outline and
the flavour of the clock tree's cells. Every stage script queries the netlist
for the macros and their count, so the same scripts lay out both tiles.

Outline
~~~~~~~

The outline was derived once, from the derivative's first synthesis, by the
rules of the 12-bin tile (52% utilization of cells and macros over the core,
5:1, and a row count of 4 modulo 8), and is held as fixed figures in its
settings. ``scripts/derive_outline.tcl`` does the arithmetic, and returns the
frozen 12-bin outline from the 12-bin netlist.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 12-bin tile
     - 16-bin derivative
   * - Standard cells of the synthesized netlist
     - 8,669 um2 (59,047 cells)
     - 9,886 um2 (66,880 cells)
   * - Bin buffers
     - 12, 18,673 um2
     - 16, 24,897 um2
   * - Accumulator banks
     - 4, 1,124 um2
     - 4, 1,124 um2
   * - Core area, the sum over 0.52
     - 54,742 um2
     - 69,052 um2
   * - Core height, sqrt(area / 5) to a row count of 4 modulo 8
     - 104.76 um (388 rows)
     - 117.72 um (436 rows)
   * - Core width, area over height, to whole sites
     - 522.558 um
     - 586.602 um
   * - Die, with a margin of 1.08 um on each side
     - 524.72 x 106.92 um (56,103 um2)
     - 588.76 x 119.88 um (70,581 um2)

The derivative's die area is a ``die_area_um2`` goal of its sign-off
configuration, and the floorplan check holds it to exactly this outline.

Floorplan
~~~~~~~~~

The derivative has four bin columns, two on each side of the centre section,
with the same pair orientations as the 12-bin tile. The centre section spans
x = 194.6 to 394.1 um (199.5 um), and the bank row sits in its middle under the
clock pin. The taller core leaves a channel of 24.1 um between the macro rows,
against 11.2 um in the 12-bin tile. The pins keep their edges: fetch streams
and ``clk`` north, router streams south, scan west. The pin placer put the
north pins at x = 285.3 to 365.6 um and the south pins at 199.7 to 389.1 um,
and ``clk`` is on M5 at x = 294.40 um, the north edge's midpoint.

The longer strip puts the outer columns' read pins about 290 um from the
centre register and spreads scatter over 16 staging groups. At placement, with
ideal clocks, the gather read had 181 ps of slack at SS (281 ps in the 12-bin
tile) and the scatter stages over 350 ps, so neither binds. The accumulate
loop binds in both tiles (run record 16-bin derivative).

Clock tree
~~~~~~~~~~

The derivative's tree is built like the 12-bin tile's, from the same script,
but its buffers, the SRAM trunk and the SRAM padding are SLVT cells. With the
12-bin tile's LVT cells the first layout reached 343.7 ps of insertion at SS,
within 6.3 ps of the 350 ps limit, and ``g_bin[0]`` at the west end led the
register mean at FF by only 3.2 ps. The tree's delay is almost all buffer
delay, and the register spread was 40 ps at SS with the clock pin at the
midpoint, so the cells, not the floorplan, set the insertion. The SLVT tree is
9 levels deep and has about 860 buffers (1.0% of the cells).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After routing, ps
     - 12-bin (LVT)
     - 16-bin (SLVT)
     - Limit
   * - Insertion delay at SS
     - 325.3
     - 303.6
     - 350
   * - Skew, registers and SRAM pins
     - 75.3
     - 71.6
     - 80
   * - SRAM pins ahead of the register mean at FF
     - 16.9 to 28.1
     - 11.9 to 22.7
     - about 27
   * - Largest clock slew at SS
     - 82.4
     - 70.8
     -

In release 1.5 the 16-bin tile's first layout, with the 12-bin tile's SRAM
trunk, clocked bin buffer 2 4.2 ps after the register mean at FF: the end
groups hung on the last node of a chain whose nodes also fed the nearer
columns. With the 16-bin trunk settings above, its SRAM pins lead the register
mean at FF by 12.0 to 23.9 ps after routing, with 62.3 ps of skew and 270.7 ps
of insertion at SS (run record release-1.5, section 16-bin SRAM clock trunk).

Vertex count (release 1.2)
--------------------------

Release 1.2 adds the vertex count of the interface (section Pairs and ranks) to
both tiles. The layouts of release 1.1 were signed off, so the change goes in as
a functional ECO on each tile's routed database, and the release 1.1 sources and
flow stay as they are. The change to the RTL and bench is a patch in ``eco/``
that the build applies to a copy, and the ECO tiles ``pinto_gas_eco`` and
``pinto_gas_16bin_eco`` are built and signed off from that copy.

Function
~~~~~~~~

The ingress keeps ``vertex_count`` and ``count_enable`` in the shadow and the
active configuration beside the other fields, with the same load and
activation rules and a reset to 0. Apply needs the offset of the vertex that
it selects, which is the bin, the word and the vertex within the word. The word
and the vertex are already there at A4, and a 4-bit bin register counts the
bins of the pass, since they are gathered in order 0 to ``bins_in_use - 1``. It
steps after the last vertex of a bin and returns to 0 after the final bin or a
reset. At A4 the phantom flag is ``count_enable`` and an offset at or above the
count. The flag follows the vertex through the multiplier's three stages and
the rank register (A5 to A8), and the rank is zeroed as it leaves the rank
register for the beat registers (A9). The rank register itself and the adder in
front of it are unchanged, because the adder's path is the tightest one in
apply.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Use
   * - ``shadow_count``, ``shadow_count_enable``
     - 17
     - shadow configuration
   * - ``cfg_count``, ``cfg_count_enable``
     - 17
     - active configuration
   * - ``select_bin``
     - 4
     - bin of the vertex at A4
   * - ``sum_phantom``, ``product_phantom``, ``rank_phantom``
     - 5
     - phantom flag from A4 to A8

The 34 configuration registers are on the free clock, like the rest of the
ingress, and the 9 apply registers are under ``apply_gate``. Synthesized alone,
the added logic is 189 cells, 43 of them registers.

ECO stage
~~~~~~~~~

The stage starts from the start tile's final database of release 1.1, which
``make`` rebuilds from the committed files and checks against the release's
final DEF by its SHA-256. The added logic is a small module whose ports are
nets of the routed tile, the registers' QN nets and the rank register's QN
net, and it is synthesized alone. The stage then works through these steps:

1. Fill is removed. The added cells are created by name, the registers as scan
   flops under their names in the resynthesized netlist, so that each pairs
   with its twin in the equivalence check.
2. The beat registers' logic that read each rank register's QN net moves to the
   mask's output. The register, its scan successor and any hold cell stay on
   the old net.
3. Each clock source gets a new leaf buffer, of the tile's clock cells, on the
   parent of the leaf that clocks the source's registers: the ingress on the
   free tree, apply under ``apply_gate``. No existing leaf gains load. Its size
   is the one whose registers' mean arrival comes nearest the mean of all
   registers at the slow corner.
4. The new cells are placed at the centre of what they connect, the registers of
   each source near the registers that feed them, and legalized with every
   start cell locked.
5. Each new register joins the shortest chain ahead of that chain's nearest
   flop, so the 16 chains stay within one flop of each other. A buffer beside
   the chain's flop drives the new hop, since the net it taps is mostly a
   register's functional QN net.
6. The project's clock check runs on the placed netlist with the start's
   parasitics, and the stage stops if skew passes 80 ps or insertion 350 ps at
   either corner.
7. Nets that no edit touched are held, start cells keep their masters, and
   setup, hold and slew are repaired. Only the touched nets are routed again
   (incremental global and detailed routing). If the router finds a pin without
   access, the nets of the cells beside the new ones are routed again as well.
8. A miss left after extraction gets one more round. Fill goes back, and the
   final stage, GDS, views and checks run as for a full layout.

Cells added
~~~~~~~~~~~

The bound on ``cells_added`` in the ECO configurations comes from the change's
size and its repair. The added logic is 189 cells, with 2 leaf buffers and 43
scan-hop buffers. Hold repair can pad each of the 43 new scan hops and the
paths into the 9 apply registers with up to 2 delay cells (104), and slew repair
buffers the flag's fan-out of 32 and the configuration's long wires to apply,
about 10 more. That gives 189 + 2 + 43 + 104 + 10 = 348, and the bound is 350.
No start cell may move (``cells_moved`` 0).

Speed grade at 900 MHz (release 1.3)
------------------------------------

A faster grade of the accelerator needs the 12-bin tile with the vertex count
at 900 MHz (1.111 ns) as a drop-in: the same die, pins, layers and pin order,
and release 1.2's function. It is laid out afresh by the full flow as the level
``pinto_gas_900``. Every other target is the 12-bin tile's. The period stands
once, in the tile's settings, and the constraints read it from there.

Budgets
~~~~~~~

At 1.111 ns every budget of section Timing budgets shrinks by 139 ps, because the
port delays and the uncertainty stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - At 1.111 ns
     - At 1.25 ns
   * - Register to register, less uncertainty
     - 1.081 ns
     - 1.220 ns
   * - ``edge_valid``, ``edge_last``, ``rank_ready`` into their registers
     - 1.111 - 0.50 - 0.03 = 0.581 ns
     - 0.720 ns
   * - ``spill_ready``, ``refill_req_ready`` into their registers
     - 1.111 - 0.65 - 0.03 = 0.431 ns
     - 0.570 ns
   * - Register to a north output
     - 0.581 ns
     - 0.720 ns
   * - Register to a south output
     - 0.431 ns
     - 0.570 ns
   * - Gather read, SRAM clock to the centre register (lead 25 ps, SRAM
       clock to output 240 ps with its derate, setup 30 ps)
     - 1.111 - 0.03 - 0.24 + 0.025 - 0.03 = 0.836 ns
     - 0.975 ns

The gather read used about 700 ps at 800 MHz, so it keeps over 100 ps. Outputs
come straight from registers and take under 250 ps.

Path classes at 1.111 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed 12-bin tile (the vertex count ECO), read at 1.111 ns at SS
with the flow's extraction, fails in these classes. ``scripts/path_classes.tcl``
groups the endpoints. Its ``scan_enable`` class exists only in the layout
constraints, which time ``scan_en`` at the functional budget so that the shift
paths are repaired too. Sign-off holds ``scan_en`` at 0 in the functional mode
and times it in the shift mode at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Class
     - Failing endpoints
     - Worst slack (ps)
     - Fix
   * - Accumulate loops of the four banks (into ``result_sum``)
     - 124
     - -103
     - repair with SLVT, since the loop is one FP32 addition a cycle by design
   * - ``edge_valid`` into the head and skid registers (512 loads)
     - 37
     - -83
     - its tree built by repair from the pin, the registers next to it
   * - ``spill_ready`` into the spill word and ``count``
     - 44
     - -83
     - as for ``edge_valid``
   * - Apply, stage 1 (``sum`` and ``cfg_damping`` into the partial products)
     - 33
     - -63
     - planned: logic moved into stage 2 (RTL)
   * - Apply, stage 2 and stage 3
     - 0
     - +89 and +145
     - planned: take the logic of stages 1 and 4
   * - Apply, adder (``product`` and ``cfg_teleport`` into ``rank``)
     - 31
     - -95
     - planned: logic moved into stage 3 (RTL)
   * - ``cfg_base`` into ``lane_slot`` and the bin counts
     - 14
     - -46
     - planned: a copy of the active base in bin select (RTL)
   * - ``buffer_empty`` into ``route``
     - 14
     - -42
     - repair, SLVT where needed
   * - Vertex count's phantom compare (into ``sum_phantom``)
     - 0
     - +2
     - repair, SLVT where needed
   * - ``scan_en`` (layout constraints only)
     - 1,253
     - -81
     - the whole period for its tree in the layout (below)

Apply is one class, because its configuration registers sit 10 to 30 um from
the paths they start, and the paths that start inside apply have the same
slack. Local copies of ``cfg_teleport`` or ``cfg_damping`` would leave them
failing. The four stages have -63, +89, +145 and -95 ps, about +76 ps
together, so moving logic from the first stage into the second and from the
adder into the third would close all four at the same latency. Bin select's
base is different. Its register is about 60 um away in the ingress, so a local
copy, loaded exactly when the active base is, would take the wire off the path.

These figures come from a layout repaired for 1.25 ns. The grade's own layout
is repaired for 1.111 ns, and each RTL change is made only if the grade's
placed timing still asks for it. It does not. Laid out with release 1.2's RTL,
the grade's apply stages have +76, +242 and +77 ps at placement (stage 3 has
over a quarter of the period), bin select's base +82 ps, and the worst path of
the tile, an accumulate loop, +72 ps. The rebalanced apply and the base copy
were built and checked as a patch, and moved neither the worst path nor
apply's routed slack, while they doubled the SLVT cells (run speed-grade-900).
The grade therefore keeps release 1.2's RTL.

The one change that the grade needed is in the layout constraints. They time
``scan_en`` against the clock so that shift paths get hold repair, and at the
functional budget of 500 ps its tree of about 14,000 loads had about 530 ps to
cross the die. Repair then spent its effort on that tree and stopped 35 ps
short on it, and left the accumulate loops short as well. The grade gives the
tree the whole period in the layout (an input delay of 0). ``scan_en`` is
constant in the functional mode and changes with whole shift cycles around it,
and sign-off times it in the shift mode at 10 ns with its 2 ns budget.

Threshold voltage
~~~~~~~~~~~~~~~~~

The grade is synthesized and repaired in LVT, and repair may use SLVT for the
paths that need it, within 28% of the cells. Setup repair is allowed to spend
more area on the period than in the 12-bin tile, since the core is half
empty. RVT is kept out of synthesis and
repair, hold buffers included (it stays loaded for the port drivers of the
constraints), so no RVT cell can sit on a path within 100 ps of the worst. The
first layout let hold repair take RVT buffers, and 15 of them sat on input
paths within 100 ps of the worst, which an own check (``scripts/vt_paths.tcl``)
found. The clock tree is LVT, as in the 12-bin tile,
unless insertion needs SLVT. The leakage that LVT costs against the 12-bin
tile's mix is given in the integration notes.

Drop-in
~~~~~~~

The floorplan is the 12-bin tile's. Every signal pin, ``clk`` included, takes
its layer, shape and status from release 1.1's final DEF of the 12-bin tile,
whose pins release 1.2 keeps, so a changed netlist cannot reorder them. The
stage stops on a port without a pin or a pin without a port. The sign-off
configuration's frozen table holds ports, pins, pin order and outline against
the same DEF, and ``make views`` compares the grade's abstract with release
1.2's 12-bin abstract.

Compact derivative (release 1.4)
--------------------------------

The chip carries 32 tiles, and the 12-bin tile's layout leaves two free regions
of about 97 x 47 um, north-east and south-west of its centre, where the split
middle column stands a pair in one row only. The compact derivative
``pinto_gas_compact`` is the 12-bin tile with release 1.2's function (the
vertex count) at 800 MHz, laid out afresh by the full flow in the same die
height and a shorter strip. Every target is the 12-bin tile's except the
outline, which has a die-area goal of at most 47,700 um2 (85% of 56,103 um2).
The released tiles are built exactly as before: the floorplan script takes the
arrangement of the macros from the tile's settings, and gives the released
tiles' floorplan databases byte for byte.

Outline
~~~~~~~

The die keeps 388 rows (106.92 um). The strip is built up from its parts, from
west to east:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - Width, um
     - Holds
   * - West column, two face-to-face pairs around a 30.24 um pin channel
     - 96.768
     - bins 0 to 3 and their staging groups
   * - West singles, 33.25 um macro and a 15.12 um staging strip, to sites
     - 48.384
     - bins 4 (MY, north) and 6 (R180, south), pins facing east
   * - Centre section
     - 148.176
     - bank row, ingress and bin select, scatter bus, read mux and gather,
       apply, bin manager and control, spill and refill ports
   * - East singles
     - 48.384
     - bins 5 (R0, north) and 7 (MX, south), pins facing west
   * - East column
     - 96.768
     - bins 8 to 11
   * - Core
     - 438.480
     - 8,120 sites by 388 rows
   * - Die, with a margin of 1.08 um on each side
     - 440.640
     - 440.64 x 106.92 um = 47,113 um2, 587 um2 under the goal

Each single's staging strip is half a column's pin channel, because a column's
channel holds the staging groups of the two macros that face it. The centre
section was sized from its units' areas in the 12-bin tile's placement (run
compact). Its units take 6,755 um2 of standard cells there: 6,440 um2 in the
135.5 um centre section and 315 um2 spread into the free regions. The banks and
their keep-outs take 1,923 um2, and the rest of the 12-bin centre is filled to
52.5%. At that density the units need 141.2 um. The centre gets 148.2 um,
about 5% more, and the die stays 587 um2 under the goal. Widening the centre to
the goal's full 153.6 um was also laid out, and did not route better (run
compact).

At the goal's area the synthesized netlist fills 62.1% of the core (8,729 um2
of standard cells and 19,797 um2 of macros over 45,935 um2), and the core is
4.19:1. The first outline's rules, 52% and about 5:1, hold for the 12-bin and
16-bin tiles, and the compact tile departs from both by design. The floorplan
check and the utilization script report both figures against 52% and 5:1, and
hold the compact tile to its own rule instead: 388 rows, a die height of
106.92 um and a die area within the goal.

Floorplan
~~~~~~~~~

The floorplan follows the data flow. Ingress and bin select sit at the north
pins, spill and refill at the south pins, and the bank row under the clock pin
with gather and apply on either side of it. The four singles stand flush with
the north and south core edges, stacked one above the other on each side of the
centre, and each single's staging group sits in its strip beside its pins.

Left to itself, global placement drew the middle column's register (the
broadcast of the four lanes to bins 4 to 7, 217 flops with the bins' lane hits
and the column's local reset) about 50 um east of the centre, toward the select,
and the west singles' staging groups followed it 50 to 80 um out of their strips
into the centre section. The gather unit took the west strips instead. Global
placement therefore runs twice. After the first pass, each single's staging
group is packed into its strip in its own half of the core, and the middle
column's register and local reset into a 10 um band at the midpoint of the
centre section, between the two halves that it feeds. These cells are found by
query (the staging group by name, the register as the scatter bus flops and
the reset flop in the staging groups' fan-in), held in place, and the rest of
the design is placed again around them. Placement repair and detailed placement
then treat them as any other cell. The floorplan check holds every cell of the
four staging groups within 1 um of its strip and the column register within
1 um of its band.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At placement
     - 12-bin tile
     - Compact tile
   * - Standard cells in the centre section
     - 6,440 um2 in 14,194 um2
     - 6,454 um2 in 15,523 um2
   * - Staging strips beside the singles
     -
     - 683 and 717 um2, 43% and 45%
   * - Setup at SS, ideal clocks, worst
     - +25.6 ps
     - +26.0 ps

Pins
~~~~

The pins keep the 12-bin tile's edges and their order along each edge: the
edge and rank streams, ``rst_n`` and ``clk`` north with ``clk`` at the
midpoint, spill and refill south, scan west. The floorplan takes every signal
pin's layer and shape from release 1.1's final DEF of the 12-bin tile, and
moves the north and south pins by the change of the die's midpoint, rounded to
0.192 um so that the M5 and M7 pins stay on their tracks. That shift is
-42.048 um. The scan pins keep their places, since the die height is the same.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - 12-bin tile, x or y in um
     - Compact tile
   * - North, 397 pins
     - 213.900 to 320.556, ``clk`` at 262.380
     - 171.852 to 278.508, ``clk`` at 220.332
   * - South, 606 pins
     - 199.692 to 325.068
     - 157.644 to 283.020
   * - West, 33 pins
     - y = 50.124 to 56.848
     - the same

The port budgets are unchanged. The shorter strip brings the outer columns'
pin channels to about 171 um from the midpoint, against 213 um in the 12-bin
tile, so the gather read and the scatter hops are shorter than the 12-bin
tile's budgets allow for.

Clock tree
~~~~~~~~~~

The clock tree is the 12-bin tile's, from the same script (design review,
CD-1). The registers hang on the tree builder's tree from the ``clk`` pin, with
LVT cells. The SRAM clock pins are taken off that tree and get their own trunk
from one buffer on the clock port's net beside the root buffer, along the
central channel, with a BUFx12 at each macro's clock pin. Each SRAM branch is
padded by the 12-bin tile's rule, and hold repair covers the rest. In the
compact tile the singles stand among the centre's gated registers, so a branch
hung on the register tree there would load the nets of those registers.

The shorter strip shortens the tree. In the final layout (run compact):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - After routing, ps
     - 12-bin tile
     - Compact tile
     - Limit
   * - Insertion delay at SS
     - 325.3
     - 296.7
     - 350
   * - Skew, registers and SRAM pins
     - 75.3
     - 63.9
     - 80
   * - SRAM pins ahead of the register mean at FF
     - 16.9 to 28.1
     - 15.1 to 26.6
     - about 27
   * - SRAM pins ahead of the register mean at SS
     - 21.0 to 55.2
     - 25.4 to 49.4
     -
   * - Largest clock slew at SS
     - 82.4
     - 92.3
     -

Power grid
~~~~~~~~~~

The grid is the 12-bin tile's, with the same straps and pitches. The shorter
die puts the same macros and about the same logic in 84% of the area, so the
density assumed in section Power grid was checked again. The logic's 100 mW
allowance spread over the core outside the macros (26,138 um2) is 3.8 uW/um2,
against 2.9 uW/um2 in the 12-bin tile, and the grid is sized for a hot spot of
6 uW/um2. The estimate of 6.5 mV at a strap pitch of 5.4 um therefore stands,
and the M5 term alone would still reach the whole limit at twice the pitch. The
shorter die has 81 M5 pairs instead of 97. The drop is measured with the
12-bin tile's macro power (3 mW a bin buffer and 2 mW a bank).

Density and congestion
~~~~~~~~~~~~~~~~~~~~~~

The compact tile's centre carries the same logic in a section 12.7 um wider
than the 12-bin tile's centre, without the free regions, so its routing is
denser. Global routing reserves 45% of M2, 30% of M3 and 15% of M4 to M7, as in
the 12-bin tile. Against those reserves the chosen floorplan's first global
route is over by 646 tracks on 580 gcell edges, and no edge is short of real
tracks. The hot spots are vertical, over the second bank and the column above
it toward the north pins, where the ingress and select's nets come down. The
12-bin tile's first global route was over its reserves by 306 tracks.
Detailed routing ends with no violation in both.

Protocol models
---------------

The ordering and replay rules between the tile and the memory router are one of
the tile's main jobs (design review, DR-1 and DR-2). They are checked in two
small Murphi models, which ``make model`` runs outside CI.

The message model holds the tile's spill beats, a router whose writes wait in a
queue and reach its memory in any order across words, refill requests and their
answers in order, tile resets with and without the channel reset, and the tag
check. It runs at the smallest size at which requests collide: 2 bins of 3
words over 4 passes, with queues of 2 or 3 entries. A message that a state does
not expect is an error. The model checks that each refilled word is the spill
of the current pass for its bin and index, that the request counts match the
spills of the pass, and that no pass deadlocks. Two choices had to be made in
writing it. The router reads its memory for a request only after all writes
accepted before that request have landed, which is how a router can keep the
contract's order. The last pass runs without a reset, so that a pass that
cannot end shows as a deadlock instead of being rescued by a reset. Each rule
that the design relies on is switched off once, and the model then fails: a
gather that does not wait for its spill beats (DR-1), or a reset that leaves
the channel alone (DR-2), returns a word that is not the spill of the pass.

The bin manager model steps the port schedule cycle by cycle, with bin select,
the staging groups, the bin buffers, the spill read pipeline, the spill port and
the stop path to the ingress, and only the stalls and bypasses that this plan
states. It is scaled down to 2 bins of 12 words, a high-water mark of 4 and a
stop mark of the capacity less 5, as in the tile (59 of 64). It checks that:

* the manager's fill does not exceed the buffer and always equals the words
  stored,
* no bin SRAM is read and written in one cycle, and only one bin drives the read
  mux at a time,
* a word is written only when it is complete, or at the flush, and no staging
  slot is overwritten before its word is written,
* a staging group holds at most two words,
* each spill index is the word's place in its bin, and a bin that spilled keeps
  exactly the high-water mark,
* stop is not raised while ``spill_ready`` is high and every beat spreads over
  distinct bins, and the ingress can always take beats again.

Verification
------------

The top-level testbench is written from the Pinto-GAS interface and not from the
RTL. It carries an independent binary32 arithmetic and a model of the memory router that
stores spill beats by bin and index, delays its writes, answers requests in
order with random latency and stalls all streams at random. It checks each rank
bit for bit, the bin, index and data of each spill beat, the requests, and the
handshake rules at all ports, and each run ends with ``BENCH PASS`` or fails. The runs hold their resets for the minimum of 16
cycles and offers an edge beat in the first cycle after ``rst_n`` rises.
Sign-off runs the bench on the RTL, and on the synthesized and final netlists
from random start states and from all ones, and uses it for coverage and
mutants.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Run (``+test=``)
     - Covers
     - Findings
   * - ``workload``
     - sustained traffic with all lanes in range and spills, the scatter and
       gather rates against 3.99 pairs a cycle, the rank rate against one
       vertex a cycle, the activity for power
     - DR-4, DR-6
   * - ``random``
     - random traffic, keep bits and stalls on all streams over several
       passes, with packets in mid-pass
     -
   * - ``repeats``
     - a hub vertex in slot 0 of every word, repeats at distances 1 to 8 on one
       vertex and on the other half of one word, four lanes in one bank, with
       the gather and rank rates
     - DR-5, DR-7
   * - ``lanes``
     - lane i to bin i for four bins with spills, and its scatter, gather and
       rank rates
     - DR-6
   * - ``config``
     - ``bins_in_use`` of 0, ``NUM_BINS`` + 1 and 31, packets in a row and in
       mid-pass, an empty pass, a beat offered right after ``edge_last``
     - DR-8, R2-1
   * - ``reset_stream``
     - resets during the edge stream, the spills, a stopped stream, the flush
       and the rank output, and with partial words left in idle staging groups
     - DR-3
   * - ``reset_keep``, ``reset_channel``
     - resets with refill answers owed, the router keeping them or resetting
       its channel
     - DR-2
   * - ``flush_spill``
     - a bin full at ``edge_last``, so that the flush spills just before its
       refill request, with delayed router writes
     - DR-1
   * - ``arithmetic``
     - NaN, infinities, subnormals, signed zeros and overflow in the pairs,
       ``damping`` and ``teleport``
     -

All runs also check that ``edge_ready`` stays low from the accepted
``edge_last`` to the final rank beat (R2-1).

The ports show a bin's gather only at its two ends: its first refill beat and
its first rank beat. The gather rate therefore counts every pair of each
spilled bin, resident and refilled, over the cycles between those two beats
less the pipeline's latency of 24 cycles. A refilled word reaches the centre
register 4 cycles after its transfer, and a bin's first rank beat leaves 20
cycles after its last word was there (both read from the RTL and the runs).
Bins that never spill show no start at the ports and are left out; in
``workload``, ``lanes`` and ``repeats`` every bin spills. The rank rate is 1,024
vertices over the cycles from a bin's first to its last rank beat, with the
last beat counted as four, summed over the bins, in the runs where the rank
sink never stalls. The refill stream's own rate is still checked against 3.99.
In ``workload`` the gather rate is 3.9922 pairs a cycle at 12 bins, whose bins
hold 682 or 683 pairs (171 words, the last one partial), and 4.0000 at 16 bins.

The bench takes the bin count from the same define as the RTL, and sign-off
runs it, with mutants and coverage, at 12 bins for the tile and at 16 bins for
the derivative. The other checks are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Run by
   * - Adder and multiplier against the reference model's vectors
     - unit bench in ``tests/fp32``
   * - Banks, gather unit and apply unit: repeats, halves, bank conflicts,
       a hub vertex
     - unit bench in ``tests/accumulator``
   * - Scatter side: rate with spills, spill contents and indices, tag check,
       flush of partial words
     - unit bench in ``tests/scatter``
   * - Reference model against exact rational arithmetic
     - ``tests/model``
   * - Spill, refill and reset protocol (DR-1, DR-2)
     - the Murphi models, ``make model``
   * - G5 loop at the slow corner (DR-5), cell count against 50,000 (DR-12)
     - trial synthesis, recorded in runs
   * - Floorplan and scan targets: utilization, keep-outs, pin sides, macro
       orientations, chains, routing layers
     - ``scripts/check_floorplan.tcl``, in CI
   * - Skew and insertion, in each mode and at each corner
     - ``scripts/clock_skew.tcl``
   * - Each macro's clock arrival against the flop arrivals (DR-10)
     - ``scripts/macro_clock.tcl``
   * - Slew on the clock network
     - ``scripts/clock_slew.tcl``
   * - Hold-buffer share (DR-10, R2-2), after the tree and after routing
     - ``scripts/hold_buffer_share.tcl``
   * - SLVT share
     - ``scripts/slvt_share.tcl``
   * - Utilization, as synthesized and as routed
     - ``scripts/utilization.tcl``
   * - Shift through every chain of the final netlist
     - ``scripts/scan_shift.tcl``
   * - No control output unknown after reset, in four states
     - four-state reset simulation in the simulator
   * - Shift-mode hold at FF (DR-11), timing, equivalence, IR drop, DRC, LVS,
       coverage, mutants
     - the sign-off command

CI runs, for both tiles, the bench on the RTL (with mutants, and coverage
from RTL freeze at commit 921cd08), the flow through placement, the
equivalence of that netlist with the RTL, the early sign-off on the placed
design and the floorplan check. ``make signoff`` runs the whole sign-off and
the scripts above for every configuration from a clean checkout.

Known gaps
~~~~~~~~~~

* The gather rate subtracts a pipeline latency of 24 cycles that was read from
  the RTL. An added pipeline stage that loses no rate would fail the rate
  checks, and a shorter pipeline would hide as many lost cycles a bin. Bins
  that never spill are outside the figure, and the router's latency before a
  bin's first refill beat is not in it. At 12 bins the workload passes with
  one lost cycle in the pass and fails with two.
* Two mutants survive the sign-off's mutant check. The half select of bank 0's
  write mask is proved redundant by induction on one bank with its register
  file, but only under the tile's port rule (no update within 4 cycles of an
  apply access), which the runs measure (5 cycles at least) and no proof
  covers. A term of bank 3's clock-gate enable stuck at 1 only keeps the gate
  open. The sign-off bench may not reach inside the design, so that mutant is
  caught only by the unit bench ``unit-clock-gate``, which binds a monitor of
  every bank's gated clock into the top-level bench.
* The stop-mark worst case of ``flush_spill`` is reached through the present
  timing of the RTL; a change of that timing can stop the run from reaching it.
* The spill-index bound of DR-9 is reached only in the unit bench
  ``unit-spill``, which deposits the counter near 2^24 words. ``scan_out`` is
  checked only by the shift simulation of the final netlist.
* The drc check draws part of the die's windows a run (117 of 583 in the 12-bin
  tile and the grade, 142 of 708 in the 16-bin tiles, 99 of 495 in the compact
  tile), favouring those with the most wires. Release 1.5's layouts have had
  only the draws of their own sign-off runs; the further draws of run
  drc-windows were made on release 1.4's layouts and cover none of these. The
  windows never drawn were not checked.
* The two tiles keep the top module and GDS cell name ``pinto_gas``, so a chip
  that places both must rename one.
* The protocol models were written beside the RTL, not before it, and the bin
  manager model mirrors that RTL, so it must follow when the RTL changes.
* The vertex count's ECO stage reads skew and insertion before routing with no
  parasitics on its two new clock leaves. The final layouts' own checks measure
  the leaves; on release 1.5's first 12-bin ECO the stage read 76.5 ps and the
  routed layout 82.8 ps (run release-1.5). Its stop on a failed clock check was exercised outside the stage,
  on a placed netlist made bad on purpose (run own-checks).
* The protocol models do not model the vertex count; the reference model and
  the bench do.
* The Liberty models' writer leaves out paths through the full adders'
  SN-from-CON arc, and gives lower setup figures than the timer at large input
  slews on some ports (cause not traced). The views stage replaces every table
  that the timer of its session finds more constraining (run handoff-model);
  before that, the grade's model was 3.5 ps optimistic on ``spill_ready``'s
  setup at SS. The check compares the model with the same timer that wrote it;
  the hand-off read-back compares it with flat timing.
* The Liberty models stand for the wire behind each input pin by a lumped
  load, and their writer times inputs from ideal ramps at the pins, so under
  a real driver a pin with a long wire gets more slack from the model than
  from the netlist (up to 9.1 ps of hold at SS in the 16-bin tiles). The
  hand-off models' input tables are raised by that excess, port by port, under
  the hand-off constraints' driving cells (run port-wire); for another driver
  the excess differs.
* In release 1.4's layouts the grade's SRAM clock pins led the register mean at
  FF by 9.8 ps or more, further short of the planned 27 ps than the 12-bin
  tile's 16.9 ps, because their branches were padded to hold skew under 80 ps
  at SS. Hold repair covers it.
* The unit bench of the gather path (``tests/accumulator``) runs on release
  1.1's apply unit only. On release 1.2's, which the ECO tiles, the grade and the compact tile
  use, it leaves ``cfg_count`` unconnected and gets unknown ranks.
* The compact tile's staging groups and middle column register are packed
  into their strip and band by rule after a first global placement, in the
  order that pass gave them, and the placer does not move them in its second
  pass. Repair and detailed placement then move them freely; the floorplan
  check finds them where the rule put them.
* The compact tile's north outputs had 180.1 ps of slack at SS in the flat
  timing of release 1.4's views, against 483.1 ps in the 12-bin tile, because the apply
  unit stands west of the bank row and drives ``rank_data`` across the north
  pins through weak inverters. The budgets are met; the margin is smaller.
