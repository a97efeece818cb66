Design review
=============

The plan was reviewed before design work started, with only the requirements
and the plan to hand. Concrete cases were worked through it (area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the hazards of the design itself), and only faults shown by
a failing case were kept. Each fix below is now part of the Pinto-GAS plan. The
last column names the testbench run (its ``+test=`` name), the model or the flow
run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Bin 0 is full at ``edge_last``, so the flush spills index 100 and the
       router accepts it in cycle T. The refill request for bin 0 goes out in
       T+3, and a router that queues writes answers index 100 with the word of
       the previous pass.
     - high
     - The router returns, for each index, the word of the last spill beat
       accepted before the request. The tile requests a bin only after the
       last spill beat of that bin has been accepted.
     - ``flush_spill`` run, the protocol model
   * - DR-2
     - A reset arrives while bin 3 (40 words, 10 sent) and bin 4 (25 words)
       are still owed. After the reset the request for bin 0 (12 words)
       receives old bin 3 words, and all later bins are shifted.
     - high
     - ``rst_n`` also resets the router's channel for the tile. Refill beats
       carry ``refill_bin`` and ``refill_index``, and the tile drops a beat that
       is not the word it expects.
     - ``reset_keep`` and ``reset_channel`` runs, the protocol model
   * - DR-3
     - The staging of bin 7 holds two valid slots and its clock is gated while
       the bin is idle. The reset never clocks it, so the next pass completes
       that word with two stale pairs. A four-state simulation shows the valid
       bits at X.
     - high
     - Each clock gate's enable includes its local reset, and the minimum reset
       length covers the gate's latch.
     - ``reset_stream`` run, four-state reset simulation
   * - DR-4
     - With ``spill_ready`` registered before use, the spill register learns of
       a transfer a cycle late and has to repeat the beat or idle. Spill then
       carries a word every other cycle, and scatter falls to 2 pairs a cycle
       once the bins reach their high-water mark. ``rank_ready`` and
       ``refill_req_ready`` fail the same way.
     - high
     - Each ready input drives the load enable of its own output register in
       the same cycle, which leaves 0.57 ns on the south edge. The beat after
       ``edge_last`` is settled by R2-1.
     - ``workload`` run (spill rate with ready held high), ``config`` run
   * - DR-5
     - A hub vertex sits in slot 0 of every word and the other slots go to
       banks 1 to 3, which still counts as distinct banks. With an adder of L
       cycles and a fixed order of additions the gather runs at 4/L pairs a
       cycle. Random vertices give about 3.94 at L = 2, below the goal of 3.99.
     - high
     - A single-cycle dual-path add stage (G5) feeds its own operand select, and
       the SRAM read and write stay outside the loop. A generic adder is about
       45 levels, so trial synthesis at the slow corner decides. The fallback is
       a two-stage adder with a stated one-cycle stall and the throughput goal
       left open with its measured figure.
     - ``repeats`` run, G5 slack of trial synthesis and placement in runs
   * - DR-6
     - Lane i always goes to bin i (i = 0 to 3), so four bins complete a word on
       the same cycle once every four cycles. If writes win, the spill is
       blocked one cycle in four and scatter is capped at 3 pairs a cycle. A
       manager that cannot see the writes either loses a word on the one-hot
       read mux or ORs two words together.
     - medium-high
     - The bin manager owns the port schedule of all bin SRAMs and learns of
       each staging write three cycles ahead from bin select. It issues a spill
       read only into a cycle where that bin's staging can hold its complete
       word one more cycle.
     - ``lanes`` and ``workload`` runs
   * - DR-7
     - Local indices 0 and 4 share word 0 of bank 0, in different halves. The
       second update reads before the first one's write lands, and a whole-word
       write would put the old half back. A read issued on the edge of a write
       to the same address returns the old word.
     - medium
     - Each write is masked to its half. An update counts as in flight up
       to and including its write edge, and the comparison is made at read
       issue. The register file model returns X for a read of an address being
       written on the same edge.
     - ``repeats`` run, accumulator unit bench
   * - DR-8
     - ``bins_in_use`` = 0 gives no rank beat and the tile hangs. 17 with 16
       bins selects a bin that does not exist. A packet in the middle of a pass
       that lowers it leaves old words in the upper bins.
     - medium
     - ``bins_in_use`` is clamped to 1 to ``NUM_BINS``. The configuration is
       held in shadow registers that become active at the next pass start, and
       the reset values are stated.
     - ``config`` run
   * - DR-9
     - A bin that receives more than 4 x 2^20 pairs in one pass (a slice with a
       heavy hub) wraps a 20-bit spill index and overwrites its first words.
     - medium-low
     - The spill index is 24 bits and the request count 25 bits. The bound of
       2^26 pairs a bin in one pass is an integration rule in the Pinto-GAS
       interface.
     - unit bench ``unit-spill``, which starts one bin's counter at 2^24 - 4
       and checks the last four spill indices, the request count and the
       refill up to the bound
   * - DR-10
     - The macros ask 50 ps of hold on each input at all corners, 60 ps with
       the uncertainty, and an LVT scan flop gives about 43 ps at FF after
       derate. Three buffers on each of about 4,800 macro inputs (16 bins, as
       planned then) come to about 1,050 um2, 15% of the standard-cell area against the 10% cap.
     - high
     - The SRAM clock pins are hung on the register tree about 25 to 30 ps
       ahead of the flop mean, inside the 80 ps skew limit. The plan carries a
       hold-buffer budget.
     - hold-buffer share and macro arrival reports after the tree and after
       routing
   * - DR-11
     - With ``scan_en`` held at 1 the timer passes no edge through the clock
       gates, so most registers are untimed in the flow's shift analysis.
       Sign-off times them and finds chain hops at FF whose capture clock is
       more than about 10 ps late.
     - medium
     - The flow times one SDC with ``scan_en`` left free, so both functional and
       shift paths get hold repair. Sign-off uses the two mode SDCs.
     - shift-mode hold at FF in the first full sign-off run
   * - DR-12
     - The ceiling of 100,000 cells lets a netlist of 150,000 cells pass the
       size check.
     - low
     - No change. The ceiling is set at twice the estimate on purpose, because
       synthesis settings alone move the count by half.
     - trial synthesis at 12, 16 and 20 bins (Sizing of NUM_BINS, in the
       runs), which set ``NUM_BINS`` to 12

The review also checked and found sound: arrival order is kept from the port
to the accumulators, the bank, word and half mapping covers all 1,024 vertices
of a bin, the stop mark leaves no deadlock with ``spill_ready`` held low, the
clearing done by apply leaves +0 in each word, the port table matches one entry
of the limits in each mode, and the outline and pin densities fit.

Second review
-------------

A second review raised two more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 36 40 18

   * - Finding
     - Case
     - Decision
     - Covered by
   * - R2-1
     - The plan both forbade and allowed accepting a beat after ``edge_last``.
       One rule kept ``edge_ready`` low from the accepted ``edge_last`` until
       the final rank beat. Another let the next beat into the ingress skid
       buffer to wait there.
     - The first rule stands. An accepted ``edge_last`` is in the next-state
       logic of the ``edge_ready`` register, so ``edge_ready`` is low in the
       next cycle. The following beat waits at the port until the final rank
       beat has been accepted.
     - ``config`` run, and the ``edge_ready`` check in all runs
   * - R2-2
     - The hold budget left out about 550 input ports. Their minimum input delay
       is 0 ns, and they are captured after the clock insertion delay (about
       180 ps at FF). By the plan's own figures that could take the whole 10%
       hold-buffer cap.
     - The case does not hold as stated. The specification counts port
       budgets from the mean clock arrival at the registers, so after the tree
       the input delay is referenced to that arrival and the insertion delay
       appears on both sides of the hold check. What is left per port is the
       hold uncertainty and the capture flop's hold time, plus any lateness of
       that flop against the mean, less the input buffer and wire. Port hold
       still enters the hold-buffer budget, port capture registers are kept
       near or ahead of the mean arrival, and delay cells take the rest. The
       arithmetic is in the Pinto-GAS plan (section Hold budget).
     - hold-buffer share report after the tree and after routing, and hold
       at the fast corner in sign-off

Closure review
--------------

A read of the signed-off design, its scripts and its records raised six more
items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - Finding
     - Case
     - Decision
     - Covered by
   * - C-1
     - The floorplan stage derived the core from whatever netlist it read, so
       a synthesis change would have moved the frozen outline.
     - The settings hold the frozen core (522.558 um by 388 rows) as fixed
       figures, and the plan keeps the derivation. The rebuilt layout is the
       same byte for byte.
     - floorplan check (``frozen_outline``), seen to fail on a widened die
   * - C-2
     - Three mutants survived the bench: bank 0's write-mask half select, a
       term of bank 3's clock-gate enable, and the refill port's copy of the
       request valid.
     - The write-mask mutant is proved equivalent within the tile's port rule.
       The request-valid mutant is told apart by a request sink that waits for
       ``refill_req_valid``, now in the bench's even-seed runs. The clock-gate
       term only keeps a gate open; the sign-off bench may not reach inside
       the design, so a monitor bound from outside checks every bank's gated
       clock.
     - ``make mutant-proofs``, the bench's even-seed runs, unit bench
       ``unit-clock-gate``
   * - C-3
     - DR-9 had no test at its bound.
     - A unit bench starts one bin's counter near 2^24 words.
     - unit bench ``unit-spill``
   * - C-4
     - The flow constraints said that ``scan_en`` at 1 stops the clock at
       every gate, which the gates do not do.
     - The comment now gives the timer's behaviour as the reason. The other
       comments in the constraints describe the circuit and stand.
     - checked in a timing session on the final netlist
   * - C-5
     - The accumulate loop was thought to hold only 7 ps of setup margin.
     - The 7 ps path was a port path carrying hold padding from global
       route, not the loop, whose skew costs at most 14 ps. Hold is now
       repaired on the extracted routes, and the worst setup slack is 51 ps,
       on bank 0's loop.
     - run hold-after-routing
   * - C-6
     - The drc check draws a fifth of the die's 583 windows a run.
     - The drc group was run again with seeds 1 to 19. Twenty draws covered
       397 windows with no marker beyond a stock block's; 186 were never drawn.
     - run drc-windows

Vertex count review
-------------------

The plan for the vertex count of release 1.2 was reviewed against the
requirements, the interface, the RTL and the flow before the ECO was built.
These cases were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Finding
     - Failing case
     - Fix
     - Covered by
   * - VC-1
     - A tile past the end of the graph (base above the vertex count N) had no
       setting that zeroed it while a count of 0 meant no limit, and N - base
       in 16 bits wraps to a large count with no effect.
     - The ``count_enable`` bit. With it, a count of 0 zeroes the whole slice.
     - ``count`` run (the enable with a count of 0, and a base past the end of
       the graph with and without the enable)
   * - VC-2
     - The new registers' clock. A flop hung on the nearest leaf by distance
       can land under a bank's pipeline gate (2 cycles of 8 in apply) and give
       stale flags, and a configuration flop under a gated branch misses
       packets. Extra load on an existing leaf also delays its sinks, with
       4.7 ps of skew in hand in the 12-bin tile.
     - Each clock source gets a new leaf buffer on the parent of the leaf
       that clocks its registers, the ingress on the free tree and apply under
       ``apply_gate``, sized to the register mean. The stage stops if skew
       passes 80 ps or insertion 350 ps at SS or FF before routing.
     - the equivalence check's clock item and the clock check in the ECO
       stage, before routing (run eco-vertex-count)
   * - VC-3
     - Start cells removed or moved: copying the whole fan-in cone of the rank
       register sweeps the adder's gates, repair without
       ``-skip_buffer_removal`` can remove start buffers, and a resized start
       cell is moved by legalization.
     - The patch is cut at existing nets, the rank register's QN net, and the
       mask sits behind the register. Repair removes no buffer, start cells
       keep their masters and are locked around legalization, and nets that no
       edit touched are held. Only fill under the new cells is excepted.
     - the frozen check (run eco-vertex-count)
   * - VC-4
     - The ECOs were outside ``make signoff``.
     - ``make signoff`` builds and signs off every configuration, each ECO
       tile after its start tile, and ``TILE`` selects one.
     - run release-1.2
   * - VC-5
     - The resynthesized netlist may build ``u_apply.multiplier`` otherwise
       than release 1.1's gates that the ECO keeps, and in ``equiv`` an
       undecided point fails.
     - The changed RTL is synthesized with the operators built as in the start
       tile's netlist (118 of 124 operators), and the mask stays outside the
       adder's and multiplier's cones. Before routing, ``equiv`` and ``rtl``
       ran only on earlier placed versions. The 12-bin run checked the first
       version, with the mask ahead of the rank register (12,834 registers
       against the release's 12,835). The 16-bin run checked the third
       version, which has the released RTL and netlist but differs from the
       released placed layout in the input net of one hold buffer on chain
       0's scan path. The
       released placed ECOs were never checked before routing. The release's
       sign-off ran both checks on the routed ECOs, with ``scan_en`` at 0.
       ``equiv`` proved every output, register and macro input equal to the
       resynthesized netlist, and ``rtl`` the same against the changed RTL,
       apart from 60 multiplier points per tile that rest on 64 random runs
       of 20,000 cycles with no difference.
     - runs eco-vertex-count and release-1.2


Speed grade review (release 1.3)
--------------------------------

The plan of the 900 MHz grade was reviewed by recomputing its budgets at
1.111 ns against the 12-bin tile's slow-corner reports.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Finding
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - The configuration paths into apply are logic, not distance.
       ``cfg_teleport`` into ``rank`` (12 endpoints, -59 ps at 900 MHz) and
       ``cfg_damping`` into the partial products (14, -39 ps) start 10 to
       30 um from their endpoints, and paths that start inside apply have the
       same slack (``sum`` into the partial products, 9 endpoints, -40 ps;
       ``product`` into ``rank``, 19, -69 ps). Local copies would leave them
       failing.
     - Apply is one class in the plan, to be closed by moving logic between its
       four stages at the same latency, and a local copy only for ``base``
       into bin select. The change was built as a patch and checked. The
       grade's own placed timing with release 1.2's RTL has apply's stages at
       +76, +242 and +77 ps (stage 3 beyond a quarter of the period) and the
       base into bin select at +82 ps, against +72 ps for the tile's worst
       path, so no report asks for the change and the grade keeps release
       1.2's RTL. Each apply stage's worst slack, with and without the patch,
       is in the run record.
     - run speed-grade-900 (placed and routed timing at SS by path class)
   * - SG-2
     - The drop-in is not held by the limits. Die area alone passes a die of
       another shape or a reordered edge, and the floorplan placed every pin
       but ``clk`` by the pin placer, which orders them afresh for a changed
       netlist.
     - The floorplan takes every signal pin's layer, shape and status from
       release 1.1's final DEF of the 12-bin tile and stops on a port without
       a pin. The sign-off configuration's frozen table keeps ports, pins,
       pin order and outline against that DEF, and ``make views`` holds the
       abstract's outline and pins to release 1.2's 12-bin LEF.
     - the grade's frozen check and LEF comparison (runs speed-grade-900 and
       release-1.3)


Compact derivative review (release 1.4)
---------------------------------------

The plan of the compact derivative was reviewed by recomputing its widths,
distances and densities against the 12-bin tile's scripts, layout and run
records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The plan hung the SRAM clock pins on the register tree, 25 to 30 ps
       ahead of the flop mean. The 12-bin tile did that in its first full
       pass and failed with 90.0 ps of skew and 369.4 ps of insertion at SS,
       one net at 62 fF and 81 ps of slew. A fixed 30 ps lead at FF grows to
       about 66 ps at SS, or about 86 ps of skew. In the compact tile the
       singles stand among the centre's gated registers.
     - high
     - The compact tile keeps the 12-bin tile's SRAM trunk: one buffer on the
       clock port's net, a trunk along the central channel, a buffer at each
       macro's clock pin, padding by the tile's rule, and hold repair for the
       rest.
     - skew and SRAM arrival scripts on the final layout (run compact)
   * - CD-2
     - The centre section was too narrow. The plan's first width counted the
       singles without their staging strips and left 129.8 um for central
       units that fill 135.3 um and spread to about 148 um today.
     - high
     - The widths of section Compact derivative, with 15.12 um strips and a
       centre of 148.2 um planned from its units' areas, 587 um2 under the
       goal.
     - the floorplan, its congestion map and placed timing at SS (run
       compact)
   * - CD-3
     - At the goal's area the specification's 52% and 5:1 cannot hold, and the
       floorplan check's pairing rules fail the singles.
     - medium
     - The departure is stated in the plan and the README with both figures.
       The floorplan check holds the compact outline (388 rows, die height,
       die area, pin edges, ``clk`` at the midpoint), has rules for the
       singles and their data flow, and keeps every other check.
     - the floorplan check on the compact tile, and ``make
       check-floorplan-test`` on two bad placements (run compact)

Refill and scan enable review (release 1.5)
-------------------------------------------

A read of the signed-off RTL against the interface, and of the sign-off modes
against the plan, raised two faults in every configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - The refill port counted the next spilled bin as owed from the moment
       the previous bin's last word matched (from gather start for the first),
       though its request went out only when its gather opened, and it judged
       a beat held in the pin register against the owed state after the edge
       that transferred it. A stray beat for bin 0 taken on the edge that
       raised ``refill_req_valid`` was summed as word 0 and the real word 0
       dropped, and a stray beat for bin 1 sent during bin 0's ranks was used
       600 cycles before bin 1's request.
     - high
     - One bit a bin records that its request has been offered in this
       pass, set in the first cycle of the offer and cleared at gather start
       (RS-3), and a bin is owed only with its bit set. The beat is judged in
       the cycle after its transfer, against what was offered before that
       edge.
     - ``make unit-refill-owed`` and ``make tile-refill-stray`` (runs
       ``stray_first_edge``, ``stray_early_bin``, ``stray_unspilled`` at 12
       and 16 bins), each seen to fail on the refill port before the mend
   * - RS-2
     - Both sign-off modes held ``scan_en`` by case analysis, so no path from
       it to about 14,000 SE and test-enable pins was timed at any corner, and
       the hand-off constraints and model carried no requirement at it.
     - medium
     - The shift mode leaves ``scan_en`` free under the west edge's 2 ns shift
       budget. The hand-off constraints of the shift mode keep it free, and
       the models carry its setup and hold arcs.
     - sign-off's slack check in the shift mode, and the hand-off read-back
       of ``scan_en`` (run release-1.5)

Held refill request review (release 1.6)
----------------------------------------

A further read of the refill port against the interface found one case left
by RS-1's mend, in every configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-3
     - The offered bit was set on every edge with the bin's request offered.
       A request of the previous pass that the router answered but had not
       accepted by gather start set its bin's bit again in the new pass, so
       a stray beat for that bin, sent before the new pass's request for it,
       was summed as word 0 and the real word 0 dropped (one bin held over,
       and bin 1 held over while bin 0's ranks came out).
     - high
     - A register high only in the first cycle of each offer sets the bit.
       ``refill_req_valid`` is low for at least a cycle between requests, so
       every offer has that cycle, and a request still offered from the
       previous pass sets nothing.
     - ``make unit-refill-owed`` (tests ``held_past_pass``,
       ``held_other_bin``) and ``make tile-refill-stray`` (runs
       ``stray_held_pass``, ``stray_held_bin`` at 12 and 16 bins), each seen
       to fail on release 1.5's refill port
