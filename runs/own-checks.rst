Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed,
before it was trusted on the real layout. The bad inputs were scratch copies,
never committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - a copy of the placed database with one south macro turned to R0 and
       ``scan_out[5]`` cut; and the first-pass layout for the bank rules
     - 4 of 14 checks failed, exit 1; 3 failed, naming ``g_bank[0]`` and
       ``g_bank[3]``
   * - Clock skew and insertion (``scripts/clock_skew.tcl``)
     - the routed layout of the first full pass
     - FAIL, skew 90.0 ps, insertion 369.4 ps
   * - SRAM clock arrival (``scripts/macro_clock.tcl``)
     - the same layout
     - FAIL, SRAMs 9.5 ps ahead of the mean at FF
   * - Clock-path slew (``scripts/clock_slew.tcl``)
     - an SDC with ``set_max_transition 40 -clock_path``
     - FAIL, 26 pins over
   * - Hold-buffer share (``scripts/hold_buffer_share.tcl``)
     - a DEF with every buffer and inverter swapped for HB4
     - FAIL, 30.45%
   * - SLVT share (``scripts/slvt_share.tcl``)
     - a DEF with every cell swapped to SLVT
     - FAIL, 100%
   * - Utilization (``scripts/utilization.tcl``)
     - a scratch design at 31%
     - FAIL
   * - Scan shift (``scripts/scan_shift.tcl``)
     - the real netlist with one scan input tied to 0, and with
       ``scan_out[2]`` and ``scan_out[3]`` swapped
     - FAIL, 1 and 2 of 16 chains broken or crossed
   * - Four-state reset (``scripts/reset_unknowns.tcl``)
     - the netlist from before ``rank_last`` had a reset
     - FAIL, ``rank_last`` unknown for 172 cycles after reset
   * - Equivalence of the placed netlist (make target ``equivalence``)
     - the placed netlist with one AND2 changed to an OR2
     - not equivalent, exit 1
   * - Model self-test (``tests/model/test_model.py``)
     - copies of the model with a plain float32 multiply, no flushing of
       subnormal sums, a spill count off by one, and configuration taken at
       once
     - 2, 2, 1 and 1 tests failed
   * - FP32 unit bench
     - one corrupted sum and one corrupted product vector
     - 1 add and 1 multiply error, exit 1
   * - Gather path unit bench
     - the accumulator without history forwarding, and with whole-word writes
     - 14 and 13 rank errors
   * - Protocol models (``make model``)
     - the variants without the channel reset, gathering before the last
       spill beat, and a stop mark of 60
     - each fails with the expected error
   * - Port arcs of two views (``scripts/view_changes.py``)
     - a copy of the 12-bin slow view without ``edge_cfg``'s pin group
     - FAIL, 4 arcs in one view only
   * - DRC window record (``scripts/drc_coverage.py --record``)
     - no run folder and no record
     - FAIL, no run folder and no recorded run
   * - Vertex count in the model (``tests/model/test_model.py``)
     - a copy of the model with the enable's test inverted
     - 4 tests failed
   * - Start layout of an ECO tile (``eco/eco.mk``)
     - a wrong SHA-256 for the start DEF
     - FAIL, the start is not release 1.1's layout
   * - Clock check before routing (ECO stage)
     - a copy of the 12-bin ECO's placed netlist with eight BUFx2 between
       the apply leaf buffer ``eco_vc_clkbuf_apply`` and its parent net
     - FAIL, skew 231.7 ps, insertion 481.7 ps, and the stage stopped (the
       clock before routing is outside its limits); on the untouched netlist
       PASS, 75.3 and 325.3 ps
   * - Test of that stop (``tests/eco_clock/clock_before_routing.tcl``)
     - one buffer instead of eight, which leaves skew and insertion as they
       were
     - FAIL, the stage did not stop on its limits, exit 1
   * - Pins of a drop-in (floorplan stage, ``pin_def``)
     - release 1.1's 12-bin final DEF with the ``edge_valid`` pin deleted
     - FAIL, 1035 pins read, ports without a pin: ``edge_valid``, and the
       stage stopped
   * - Abstract against the one it replaces (``scripts/lef_compare.py``)
     - release 1.2's 12-bin LEF with ``clk``'s rectangle moved by 8 nm; with
       the height changed to 107.19 um; an empty file
     - FAIL, 1 pin changed (``clk``); FAIL, SIZE differs; exit 1, no MACRO
       block
   * - Threshold voltage on critical paths (``scripts/vt_paths.tcl``)
     - the grade's layout g2 (run speed-grade-900), whose hold repair took RVT
       buffers
     - FAIL, 15 RVT cells on setup paths within 100 ps of the worst

Clock check before routing
--------------------------

The ECO stage's clock block was run outside the stage, so that the released
ECO layouts stay as they are. ``tests/eco_clock/clock_before_routing.tcl``
reads the block from ``eco/vertex_count.tcl`` (from its "Clock before
routing" comment up to the repair) and evaluates it unchanged in a fresh
interpreter, with ``results`` pointing to a scratch folder under
build/eco_clock. The block starts the four sessions of
``sta -no_splash -exit scripts/clock_network.tcl`` (func and shift, slow and
fast, on the start's SPEF) and then ``tclsh scripts/clock_skew.tcl``, as in
the stage. It ran once on a copy of ``build/pinto_gas_eco/flow/pinto_gas.placed.v``
and once on a copy with the delay buffers, which the test writes itself:

::

   tclsh tests/eco_clock/clock_before_routing.tcl pinto_gas_eco      # 8 buffers, 2 min 48 s
   tclsh tests/eco_clock/clock_before_routing.tcl pinto_gas_eco 1    # 1 buffer, 2 min 40 s

With eight buffers the latest register arrival at SS went from 325.3 to 481.7 ps:

::

   func   slow     12835     285.7     305.3     481.7      20     250.0     284.1    231.7      481.7
   FAIL clock skew 231.7 ps (limit 80), insertion delay 481.7 ps (limit 350), worst over the modes and corners
   late_leaf: stage stopped (the clock before routing is outside its limits)
   PASS eco clock check on pinto_gas_eco: passes on the placed netlist, stops on the late leaf

The test also fails when a session writes no clock table, when the skew
script stops on a missing table rather than on its limits, or when the delay
buffers are not on the clock network. None of these was run. Only the 12-bin
ECO was tried, and the test is not in CI.
