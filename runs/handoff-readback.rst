Hand-off read-back
==================

The hand-off views of the layout of commit ae74c5f were rebuilt in a folder of
their own and read back with ``make handoff-check``. The Liberty models and the
abstract came from ``flow/14_views.tcl``, and the four stand-alone constraint
files from ``scripts/handoff_sdc.tcl``, one timing session for each mode and
corner. The read-back then ran twelve fresh sessions of
``scripts/handoff_readback.tcl``, which read nothing of the block but the
hand-off folder:

* flat: the hand-off netlist and SPEF under the sign-off constraints, with
  their procedures, as the sign-off timing reads them;
* netlist: the same netlist and SPEF under the hand-off constraints;
* model: the Liberty model as the one instance of a wrapper, with the hand-off
  constraints at the wrapper's ports.

Each session gives the worst setup and hold slack from each port group's inputs
to the registers and from the registers to its outputs (north ``edge_*``,
``rank_*`` and ``rst_n``, south ``spill_*`` and ``refill_*``, west ``scan_*``).
The twelve sessions took 1 min 53 s at four at a time. The comparison and
``scripts/handoff_lef_gds.py``, which checks the abstract against the GDS, the
netlist's ports and the plan's outline, then ended with::

   Hand-off read-back: PASS, 96 figures within tolerance of the flat timing
   Abstract check: PASS, 1036 signal pins and 2 supply pins against build/h4/handoff/pinto_gas.gds

Constraints
-----------

The budgets count from the mean register arrival, which sign-off finds with its
own procedures. Each hand-off file gives them as figures at the clock pin and
names the register that they count from, with its early and late arrival. At
SS that is 284.32 ps early and 325.88 ps late (a mean of 305.1 ps over the
registers), at FF 166.02 and 189.68 ps (177.85 ps). Maximum delays take the
late arrival and minimum delays the early one, because that is how the timer
applies a reference pin. The netlist view therefore agrees with flat timing to
0.01 ps everywhere.

Timing, functional mode
-----------------------

Flat slack in ps, and how far each view lies from it (positive is optimistic).
Shift mode gives the same differences to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Group, check
     - SS flat
     - SS netlist
     - SS model
     - FF flat
     - FF netlist
     - FF model
   * - north, input setup
     - 58.67
     - 0.00
     - +0.20
     - 394.36
     - 0.00
     - -5.84
   * - north, input hold
     - 46.85
     - -0.01
     - -0.73
     - 25.54
     - 0.00
     - -1.00
   * - north, output setup
     - 488.16
     - 0.00
     - -1.05
     - 621.68
     - 0.00
     - -1.04
   * - north, output hold
     - 101.40
     - 0.00
     - +0.65
     - 37.41
     - 0.00
     - +0.49
   * - south, input setup
     - 72.05
     - 0.00
     - -14.48
     - 288.41
     - 0.00
     - -4.69
   * - south, input hold
     - 44.11
     - 0.00
     - -0.57
     - 19.59
     - 0.00
     - -0.68
   * - south, output setup
     - 195.93
     - 0.00
     - -1.13
     - 376.69
     - 0.00
     - -0.97
   * - south, output hold
     - 104.63
     - 0.00
     - +0.49
     - 41.24
     - 0.00
     - +0.46
   * - west, input setup
     - 400.34
     - 0.00
     - +0.65
     - 578.34
     - 0.00
     - +0.52
   * - west, input hold
     - 113.01
     - 0.00
     - -0.70
     - 39.31
     - 0.00
     - -0.64
   * - west, output setup
     - 340.69
     - -0.01
     - -1.30
     - 523.64
     - 0.00
     - -0.75
   * - west, output hold
     - 127.85
     - 0.00
     - +0.52
     - 60.75
     - 0.00
     - +0.35

The netlist is held to 2 ps either way. The model is held to 2 ps of optimism
and 20 ps of pessimism, and stays within 1.3 ps except on the setup of
``spill_ready`` and ``edge_valid``. On those the model's writer, which is the
layout tool, times the AO332 and OA332 gates of the paths by a slower arc than
OpenSTA does. For ``_093167_`` (OA332x1, on the ``spill_ready`` path) it gives
98.86 ps at SS where OpenSTA gives 82.60 ps, and the model's setup arc of
``spill_ready`` grows by the same 16 ps. We keep that model, since one
written by OpenSTA's ``write_timing_model`` came out up to 40 ps optimistic.

The model's clock-to-output arcs are nominal, and without the derates of the
constraints the outputs came out 21 to 33 ps optimistic at SS. Its setup and
hold arcs hold the derates already, which the constraints' delay derates do not
touch. The constraints therefore keep the derates for both views.

Shift mode
----------

With ``scan_en`` at 1, OpenSTA passes no rising edge through the kit's clock
gates until the condition on their falling arc is dropped from the views, so
the registers behind a gate are left unclocked and fall out of the mean.
Sign-off times shift with gate views that lack the condition. The read-back,
the constraint generator and any chip flow of the shift mode need the same,
and ``flow/handoff.mk`` writes those run-time copies of the views. A shift-mode model written that way
differed from the functional one by 0.26 ps at most, since the functional model
holds the scan arcs too, so the functional models serve both modes.

Abstract
--------

The first check of the abstract failed. ``write_abstract_lef
-bloat_occupied_layers`` had blocked M9 over the whole die, over the supply
pins that the chip's grid must reach, and the six implant layers as well.
``flow/14_views.tcl`` now keeps the blockages of M1 to M8 only. The layout's
1,019 shapes on M9 all lie inside the 97 supply straps, so the open M9 leaves
nothing uncovered.

.. list-table::
   :header-rows: 1

   * - Hand-off file
     - Before
     - After
   * - Constraints
     - copies of the sign-off SDC, which source the sign-off procedures
     - four plain SDC files, one for each mode and corner
   * - Abstract blockages
     - M1 to M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - M1 to M8
   * - Models
     - functional, one for each corner
     - unchanged, and read back in both modes

The abstract check also compares the size (524.718 x 106.92 um against the
GDS die area, and against the plan's 524.72 x 106.92 um to its rounding), the
1,036 pin names and directions against the netlist's ports, each pin's shapes
against the GDS pin shapes of its net and their labels, and each pin's edge and
layers against the plan's pin table.

Seen to fail
------------

A hand-off constraint file with the south input budget raised by 50 ps::

   func   slow  south  in_setup       72.05     22.05   -50.00 FAIL       7.57   -64.48 FAIL
   Hand-off read-back: FAIL, 2 of 96 figures off the flat timing

An abstract with ``edge_data[0]`` moved by 0.096 um::

   FAIL  pin shapes of 1038 pins equal to the GDS pin shapes; 1 differ ['edge_data[0]']
   Abstract check: FAIL, 1 findings

The sign-off ``func.sdc`` under a generated first line, as a hand-off file::

   Error: handoff_readback.tcl, 114 build/h4/bad_source/pinto_gas_func_slow.sdc holds 'if {[info exists ::clock_tree_built] && $::clock_tree_built} {', which is no plain constraint

Not checked
-----------

The flat figures come from our own sessions on the flow's SPEF, not from the
sign-off command's extraction, and there are no hand-off views at TT. Only port
paths are compared. ``scan_en`` is held in both modes, so no view times it as a
signal. The abstract carries no antenna figures on its pins.

Once the scripts were in place, ``make views handoff-check`` in the project's
build folder (same layout) ended with the same two verdict lines, reading
build/be/handoff.
