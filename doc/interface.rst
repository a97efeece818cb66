Pinto-GAS interface
===================

Pinto-GAS takes the contributions of one PageRank pass for its own slice of
vertices, accumulates them per destination vertex and returns one new rank per
vertex. This document gives everything that can be seen at the tile's ports:
the streams, the configuration packet, the order of results, the contract with
the memory router, reset, and the outcome wherever two requests meet on one
vertex, word or resource. The testbench is written from it.

``NUM_BINS`` is the tile's only parameter, and two tiles are delivered. The
12-bin tile (``pinto_gas``) comes nearest the planned 50,000 cells, with 59,047
at synthesis. The 16-bin derivative (``pinto_gas_16bin``) has 66,880 at
synthesis (see the plan's sizing section and its section on the derivative).

Release 1.2 adds the vertex count to both tiles as a change on their routed
layouts (``pinto_gas_eco`` and ``pinto_gas_16bin_eco``). It is described below
with the configuration packet. Release 1.1's tiles ignore bits 144:128 of the
packet, and behave as release 1.2 does with ``count_enable`` low.

Ports
-----

Every stream is valid/ready. A transfer happens on a rising edge of ``clk``
where valid and ready are both high. Once valid is high, valid and the payload
hold until the transfer. Ready may rise and fall at any time and does not wait
for valid.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - north
     - the only clock, 800 MHz in functional mode
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``edge_valid``, ``edge_ready``
     - in, out
     - 1, 1
     - north
     - edge stream handshake
   * - ``edge_data``
     - in
     - 256
     - north
     - four pairs; lane i in bits 64i+63:64i, value in the low 32 bits, destination vertex in the high 32 bits
   * - ``edge_keep``
     - in
     - 4
     - north
     - bit i is high when lane i holds a pair
   * - ``edge_cfg``
     - in
     - 1
     - north
     - the beat is a configuration packet
   * - ``edge_last``
     - in
     - 1
     - north
     - last beat of the pass
   * - ``rank_valid``, ``rank_ready``
     - out, in
     - 1, 1
     - north
     - rank stream handshake
   * - ``rank_data``
     - out
     - 128
     - north
     - four FP32 ranks, the lowest offset in bits 31:0
   * - ``rank_last``
     - out
     - 1
     - north
     - final rank beat of the pass
   * - ``spill_valid``, ``spill_ready``
     - out, in
     - 1, 1
     - south
     - spill write stream
   * - ``spill_data``
     - out
     - 256
     - south
     - one bin word
   * - ``spill_bin``, ``spill_index``
     - out
     - 5, 24
     - south
     - the word's bin and its position in that bin's spill sequence
   * - ``refill_req_valid``, ``refill_req_ready``
     - out, in
     - 1, 1
     - south
     - refill request handshake
   * - ``refill_req_bin``, ``refill_req_count``
     - out
     - 5, 25
     - south
     - return words 0 to count - 1 of this bin
   * - ``refill_valid``, ``refill_ready``
     - in, out
     - 1, 1
     - south
     - refill read stream
   * - ``refill_data``
     - in
     - 256
     - south
     - one bin word
   * - ``refill_bin``, ``refill_index``
     - in
     - 5, 24
     - south
     - the bin and index of the returned word, checked by the tile
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the test enable of every clock gate; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - west
     - sixteen scan chains; ``scan_out`` is 0 in the RTL, where no chain is stitched yet

Every output is driven straight from a register. Every input except the ready
inputs is registered next to its pin.

A pass
------

A pass is the sequence of edge beats up to and including the beat that carries
``edge_last``. Each beat is either a data beat (``edge_cfg`` low) or a
configuration packet (``edge_cfg`` high).

1. The pass starts with the first beat accepted after reset or after the
   previous pass has ended that is a data beat or carries ``edge_last``. At
   that moment the shadow configuration becomes the active configuration for
   the whole pass.
2. Data beats carry up to four pairs. Lane i holds a pair when ``edge_keep[i]``
   is high; other lanes are ignored. A data beat with no lane kept is legal.
3. After the beat with ``edge_last`` is accepted, ``edge_ready`` is low in the
   next cycle and stays low until the final rank beat of the pass has been
   accepted. The next beat, of any kind, therefore waits at the port.
4. The tile returns the ranks of vertices ``base`` to
   ``base + 1024 * bins_in_use - 1`` in increasing offset order, four to a beat
   (``256 * bins_in_use`` beats), with ``rank_last`` on the final beat only.
5. ``edge_ready`` rises again within 8 cycles after the final rank beat is
   accepted.

A pass with no pairs (for example a configuration packet with ``edge_last``)
still returns every rank, each equal to ``teleport + damping * 0``.

Between those points ``edge_ready`` may fall at any time for back-pressure.

Configuration packet
--------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``edge_data``
     - Field
   * - 31:0
     - ``base``, the first vertex of the tile's slice
   * - 63:32
     - ``damping``, FP32
   * - 95:64
     - ``teleport``, FP32
   * - 100:96
     - ``bins_in_use``, clamped to 1 to ``NUM_BINS`` (0 gives 1, more than ``NUM_BINS`` gives ``NUM_BINS``)
   * - 127:101
     - ignored
   * - 143:128
     - ``vertex_count``, the number of real vertices in the slice (release 1.2)
   * - 144
     - ``count_enable``, which makes ``vertex_count`` act (release 1.2)
   * - 255:145
     - ignored

``edge_keep`` is ignored on a configuration packet. A packet loads the shadow
configuration, which becomes active at the start of the next pass (rule 1
above). A packet that carries ``edge_last`` ends the pass. If it is also the
pass's first beat (an empty pass), its own values are the active ones;
otherwise they wait for the following pass. Several packets in a row: the
last one wins.

After reset the shadow and active values are ``base`` = 0, ``damping`` = 0,
``teleport`` = 0, ``bins_in_use`` = ``NUM_BINS``, ``vertex_count`` = 0 and
``count_enable`` = 0.

Pairs and ranks
---------------

For each pair, ``offset = vertex - base`` modulo 2^32. The pair belongs to the
pass when ``offset < 1024 * bins_in_use``; other pairs are dropped without
effect. The pair's bin is ``offset[14:10]`` and its local index
``offset[9:0]``.

The sum of vertex v is the FP32 addition of every contribution to v in arrival
order, starting from +0. Arrival order is beat order, then lane order within a
beat (lane 0 first). The rank of v is ``teleport + (damping * sum)``: a
multiply, rounded, then an add, rounded. Ranks do not depend on stalls, spill
timing or router latency.

The last tile of a chip usually covers vertices past the end of the graph.
With ``count_enable`` high, a vertex whose offset is at or above
``vertex_count`` is a phantom and its rank is returned as +0 (``0x00000000``),
so that the host can sum the ranks without masking them. With
``count_enable`` low every vertex of the slice is real. A count of 0 with the
enable zeroes the whole slice, which is the setting for a tile that lies
wholly past the end of the graph, and a count at or above
``1024 * bins_in_use`` has no effect. Only the returned rank changes: the
number of rank beats, ``rank_last``, and the pair rules are as above, so pairs
to phantom vertices are still taken, binned, spilled and summed. For example,
with ``base`` = 20480, two bins in use and a count of 1030, vertices 20480 to
21509 return their ranks, the rank beat of vertices 21508 to 21511 carries two
real lanes and two zero lanes, and the 254 beats after it are all zero.

Arithmetic
----------

All arithmetic is IEEE 754 binary32 with these rules:

* Rounding is to nearest, ties to even.
* A subnormal input is read as zero of the same sign.
* A result is rounded as if the exponent range were unbounded. A rounded result
  whose magnitude is below 2^-126 is replaced by zero of the same sign.
* A result whose magnitude overflows is infinity of the right sign, as IEEE
  gives for round to nearest.
* Any NaN input, and any invalid operation (infinity minus infinity, zero times
  infinity), gives the canonical quiet NaN ``0x7FC00000``.
* Signed zeros follow IEEE: ``x + (-x)`` is +0, ``(-0) + (-0)`` is -0, and
  ``+0 + (-0)`` is +0.

Bin words and spilling
----------------------

The tile keeps the pairs of each bin in a 64-word buffer. A bin word has four
64-bit slots, slot 0 in bits 63:0. A slot holds the contribution's 32 bits as
received in bits 31:0, the local index in bits 47:32 (bits 47:42 are 0), a
valid bit in bit 48, and zeros above. The pairs of a bin fill slots in arrival
order, four to a word: word k of bin b holds the bin's pairs 4k to 4k+3. The last word of a bin may be
partial at the end of the pass; its unused slots are all zero, with the valid
bit low.

If W is the number of words of bin b in a pass (the pair count divided by 4,
rounded up), the tile spills the bin's oldest ``S = max(0, W - 32)`` words
and keeps the newest ``min(W, 32)`` on chip. Spill beat j of bin b carries
``spill_bin = b``, ``spill_index = j`` and word j of the bin, for j from 0 to
S - 1, in index order within the bin. The order of spill beats across bins is
free. A bin spills at most 2^24 words (2^26 pairs) in one pass; a pass that
sends more to one bin is outside this contract and gives wrong ranks.

Refill and the router contract
------------------------------

After the last edge beat and once every spill beat of the pass has been
accepted, the tile gathers the bins in order 0 to ``bins_in_use - 1``. For a
bin with S > 0 it sends one refill request with ``refill_req_bin = b`` and
``refill_req_count = S`` when the gather of bin b starts. It sends no request
for a bin with S = 0. Requests therefore go out in bin order, and only after
every spill beat of the pass has been accepted. A router must not rely on this
timing beyond the contract below, because a later version may request the next
bin while the current one is being answered.

The router must answer each request in request order, returning words 0 to
count - 1 in index order, each with ``refill_bin`` and ``refill_index`` set.
For each index the word returned is the one of the last spill beat with that
bin and index accepted before the request.

The words of a request are owed to beats transferred after the edge on which
``refill_req_valid`` rises for it, whether or not the request has been
accepted. The router's channel reset must take effect before ``refill_ready``
rises after a tile reset.

``refill_ready`` is high whenever the tile is out of reset and its refill input
buffer has room, whether or not a refill is owed. The tile compares each
accepted beat with the word that it expects next (bin and index). A beat that
matches is used. A beat that does not match, or arrives when nothing is owed,
is dropped and has no effect. ``rst_n`` also resets the router's channel for
this tile, which discards answers still owed. If the channel is not reset and
old answers arrive after a tile reset, the tag check drops every old beat whose
bin and index differ from the expected word. An old beat that happens to carry
the expected bin and index is used, which is why the channel reset is
required.

Reset
-----

``rst_n`` is sampled on rising edges of ``clk``. It must be held low for at
least 16 consecutive cycles. Shorter pulses leave the tile in an unspecified
state until a full-length reset.

* ``edge_ready``, ``refill_ready``, ``rank_valid``, ``spill_valid`` and
  ``refill_req_valid`` are low after the fourth rising edge that samples
  ``rst_n`` low (the first low sample counting as the first), until the tile
  is out of reset. A transfer on any of those four edges belongs to the
  abandoned pass and may or may not have been acted on.
* After ``rst_n`` is sampled high, ``edge_ready`` and ``refill_ready`` rise
  within 8 cycles. An edge beat offered in the first cycle after ``rst_n``
  rises waits at the port and is accepted when ``edge_ready`` rises.
* A reset abandons the pass in progress. No rank of it is returned afterwards,
  no spill beat of it is sent, and refill beats owed to it are dropped as
  described above.
* The configuration returns to its reset values. The buffer contents are not
  cleared, but every fill, head, tail and spill index is, and the
  accumulators are written to zero before the first gather.
* There is one clock and one reset, so no reset acts on part of the tile alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two contributions to one vertex, in one beat or in consecutive beats
     - Added in arrival order, without stall. Repeats at any distance give the same rank as the reference model.
   * - Two contributions to the two halves of one accumulator word (local indices 8m + r and 8m + r + 4, with r from 0 to 3, share a word)
     - Both are kept; each write changes only its own half.
   * - Several pairs of one word for one accumulator bank
     - Added in slot order, one a cycle. Ranks are unchanged; only the gather rate falls.
   * - Four lanes of one beat to one bin
     - Taken in one cycle; they fill consecutive slots of that bin's words.
   * - Spill of index j and a refill of bin b requested later
     - The request waits for the spill beat; the router returns that beat's word.
   * - Two spill beats with one bin and index
     - Never sent in one pass. A later pass reuses indices from 0.
   * - Refill beat with the wrong bin or index
     - Accepted and dropped.
   * - Configuration packet in the middle of a pass
     - Stored in the shadow; the running pass keeps its values.
   * - The beat after ``edge_last``
     - Not accepted until the pass's final rank beat has been accepted.
   * - ``bins_in_use`` changed between passes
     - Bins above the new value are not gathered and send no rank; nothing of an earlier pass is left in any bin.
   * - ``vertex_count`` or ``count_enable`` in a packet in the middle of a pass
     - Stored in the shadow; the running pass keeps its count, and the new one acts from the next pass.
   * - ``vertex_count`` changed between passes
     - Each pass zeroes the ranks at and above its own count; nothing of the earlier count remains.
   * - An empty pass with the enable and a count
     - Vertices below the count return ``teleport``, the others +0.
   * - Reset in the middle of a pass with the enable set
     - The count and the enable return to 0, so the next pass returns every rank unless a new packet sets them.
   * - A pair to a phantom vertex
     - Taken, binned, spilled, refilled and summed as any other pair; only its vertex's rank is +0.

Rates
-----

With every lane in range, the four lanes of each beat in different bins,
``spill_ready``, ``refill_valid`` and ``rank_ready`` held high, the tile
accepts one edge beat a cycle (four pairs) indefinitely, spilling one word a cycle once the bins pass their high-water
mark. During the gather, when the four slots of each word fall in four
different accumulator banks (local indices that differ in bits 1:0), the tile
takes one word a cycle from the refill stream and from its own buffers. The
apply step returns one rank a cycle, so one rank beat every four cycles. When
all four lanes of every beat go to one bin, that bin's buffer can take only
one word a cycle, written or spilled, so the scatter falls to about two pairs
a cycle once the bin spills.
