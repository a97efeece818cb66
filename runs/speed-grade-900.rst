Speed grade at 900 MHz
======================

The grade ``pinto_gas_900`` is the 12-bin tile with the vertex count, laid out
afresh by the full flow at 1.111 ns in the 12-bin tile's die and pins (plan,
section Speed grade at 900 MHz). These runs took it from release 1.2's layout
read at the new period to a layout that meets it. Slacks are setup at SS in
the functional constraints of the layout, from ``scripts/path_classes.tcl``
(placement estimate with an ideal clock at placement, the flow's extraction
after routing), unless a line names sign-off.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Run
     - Change
     - Placed WNS, SLVT share
     - Routed WNS
   * - g0
     - release 1.2's 12-bin layout (ECO, final DEF 459f1b1a...) read at
       1.111 ns
     -
     - -103.3 ps (sign-off's parasitics: -87.7 ps, 244 endpoints)
   * - g1
     - laid out at 1.111 ns with release 1.2's RTL and the 12-bin tile's
       settings (LVT and RVT)
     - +21.3 ps, 3.0%
     - +18.6 ps; sign-off ``--only slack,electrical,sdc,clocks``: PASS,
       setup +32.1 ps, hold +3.2 ps
   * - g2
     - RVT left out of synthesis and repair
     - +17.1 ps, 5.7%
     - +1.2 ps on ``scan_en``, +21.9 ps in the functional mode;
       ``scripts/vt_paths.tcl`` FAIL, 15 RVT hold buffers on paths within
       100 ps of the worst
   * - g3
     - the apply and bin select patch (commit 9a9b935), LVT hold buffers
     - -35.4 ps, 4.5% (34 accumulate-loop endpoints failing)
     -
   * - g4
     - setup repair allowed more area for the period
     - -34.3 ps on ``scan_en`` (643 endpoints), accumulate loops +21.8 ps,
       12.5%
     -
   * - g5
     - ``scan_en`` timed against the whole period in the layout
     - +72.3 ps, 5.3%
     - +71.0 ps; ``scripts/vt_paths.tcl`` PASS
   * - g6
     - g5 without the patch, release 1.2's RTL
     - +72.3 ps, 2.7%
     - +72.8 ps (final DEF 407b7bbd...); own clock check FAIL, skew
       82.3 ps
   * - g7
     - SRAM branches padded from 45 ps ahead of the latest register: the
       grade
     - +72.3 ps, 2.7% (placement as g6)
     - +107.3 ps (final DEF 1a7c7320...); skew 77.5 ps

Cause and fix
-------------

Read at 1.111 ns, release 1.2's layout fails in every class that the plan
lists, by up to 103 ps (g0). That layout was repaired for 1.25 ns, and the
first layout made for 1.111 ns met it with release 1.2's RTL at sign-off (g1),
with 32 ps to spare. The rest of the runs bring the threshold-voltage plan in
and recover margin.

Leaving RVT out (g2) made the hold buffers the only RVT cells, and 15 of them
sat on ``edge_data`` paths into the head and skid registers whose setup slack
was within 100 ps of the worst, which the threshold-voltage check reported:

::

   RVT on a critical path: hold13789 HB1xp67_ASAP7_75t_R 118.5 u_ingress.head_data[106]$_DFFE_PP_/D
   FAIL threshold voltage: 15 RVT cells on the 439 setup paths within 100 ps of the worst (21.9 ps)

The grade's hold repair takes LVT buffers since then.

With the patch (g3), repair stopped with the accumulate loops 35 ps short,
because further steps cost more area than the router's price of a period
allowed (its report: "further steps gained less than they cost"). At a higher
price (g4) the loops met, but the repair then stopped on the layout's
``scan_en`` tree. The layout constraints time ``scan_en`` against the clock at
the functional budget of 500 ps, so that its tree of about 14,000 loads had
about 530 ps to cross the die. In the grade that tree gets the whole period
(g5), since ``scan_en`` is constant in the functional mode and sign-off times
it in shift at 10 ns. Placed slack rose to +72.3 ps with 5.3% SLVT.

The patch rebalances apply's four stages and gives bin select a copy of the
active base, as review finding SG-1 planned. Judged at placement and after
routing, it gained nothing on the tile (g5 against g6): the worst paths are the
accumulate loops and ``spill_ready`` either way, apply's stages met with 76 ps
or more without it, and it doubled the SLVT cells. No report asks for it, so
the grade keeps release 1.2's RTL, and the patch, with its bench monitor,
miters and equivalence proof, stays in commit 9a9b935. In that commit the
locked bench passed on the patched RTL in both simulators, the miters compared
5,000,000 cycles for each of two seeds with every output every cycle, and the
scatter front was proved equal to release 1.2; apply's arithmetic had no formal
proof (the checker gave no answer in 14 minutes).

Classes before and after
------------------------

Failing endpoints and worst slack (ps) by class. g0 is release 1.2's routed
layout at 1.111 ns, g7 the grade placed and routed, and g5 the layout with the
patch, routed before the SRAM padding change (compare it with g6 in the runs
table, +72.8 ps). A dash is a class with no endpoint within a quarter of the
period.

.. list-table::
   :header-rows: 1

   * - Class
     - g0 routed
     - g7 placed
     - g7 routed
     - g5 routed (patch)
   * - Accumulate loops
     - 124, -103.3
     - 0, +72.3
     - 0, +136.6
     - 0, +98.1
   * - ``edge_valid`` into head and skid
     - 37, -83.3
     - 0, +186.8
     - 0, +120.5
     - 0, +144.0
   * - ``spill_ready`` into spill word and count
     - 44, -82.8
     - 0, +85.3
     - 0, +107.3
     - 0, +71.0
   * - ``scan_en`` (layout constraints only)
     - 1,253, -80.9
     - 0, -
     - 0, -
     - 0, -
   * - Other ports
     - 0, +42.4
     - 0, +183.5
     - 0, +148.3
     - 0, +114.1
   * - Apply stage 1
     - 33, -62.5
     - 0, +76.1
     - 0, +143.1
     - 0, +109.8
   * - Apply stage 2
     - 0, +88.5
     - 0, +241.5
     - 0, +192.8
     - 0, +145.9
   * - Apply stage 3
     - 0, +145.4
     - 0, -
     - 0, +196.0
     - 0, +149.7
   * - Apply adder (into ``rank``)
     - 31, -94.7
     - 0, +76.5
     - 0, +147.3
     - 0, +139.7
   * - Phantom compare
     - 0, +1.8
     - 0, -
     - 0, -
     - 0, -
   * - Base into bin select
     - 14, -46.1
     - 0, +82.0
     - 0, +140.5
     - 0, +117.6
   * - ``buffer_empty`` into ``route``
     - 14, -41.6
     - 0, +223.0
     - 0, +237.9
     - 0, -
   * - Other apply
     - 2, -42.0
     - 0, -
     - 0, -
     - 0, -
   * - Other
     - 4, -2.0
     - 0, +115.7
     - 0, +133.4
     - 0, +112.6

The first sign-off layout (g6) failed the project's clock check: five bin
buffers' clocks arrived up to 82.3 ps ahead of the latest register at SS,
against the 80 ps limit on skew over the flops and SRAM clock pins. The tree
stage pads an SRAM branch while its pin is more than 55 ps ahead of the latest
register in the placement estimate, and after routing the SRAM trunk came out
about 20 ps faster and the latest registers about 10 ps later than that
estimate. The grade pads from 45 ps (g7), which gave 77.5 ps of skew and
329.0 ps of insertion, with the SRAMs at least 9.8 ps ahead of the register
mean at FF.

::

   g6: FAIL clock skew 82.3 ps (limit 80), insertion delay 325.4 ps (limit 350), worst over the modes and corners
   g7: PASS clock skew 77.5 ps (limit 80), insertion delay 329.0 ps (limit 350), worst over the modes and corners

The ready trees and their registers were not placed as groups: the grade's
placed timing has ``edge_valid`` at +187 ps and ``spill_ready`` at +85 ps, so
nothing asks for it.

Sign-off of g7
--------------

``signoff run signoff/pinto_gas_900.toml -j 6 --record`` on g7 (final DEF
1a7c7320...) gave ``SIGNOFF PASS pinto_gas_900: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, the frozen check included (ports,
pins, pin order and outline against release 1.1's 12-bin layout). It wrote the
grade's rows of runs/signoff.csv. The first sign-off layout, g6, had also
passed sign-off (setup +74.6 ps, hold +9.3 ps), and only the project's clock
check failed on it.

::

   figures: setup_slack_ns=0.10579 hold_slack_ns=0.007549 power_mw=117.86 period_ns=1.111 cell_area_um2=11199 synth_cells=60167
   SIGNOFF PASS pinto_gas_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on g7 (``make TILE=pinto_gas_900 signoff-scripts`` and
``handoff-check``):

::

   PASS clock skew 77.5 ps (limit 80), insertion delay 329.0 ps (limit 350), worst over the modes and corners
   PASS SRAM clock arrival at least 9.8 ps ahead of the register mean (g_bin[7].u_buffer.memory.macro/clk, func fast), at most 77.5 ps ahead of the latest register (g_bin[3].u_buffer.memory.macro/clk, func slow, limit 80)
   PASS hold buffers 5.56% of the standard-cell area (8448 cells, 622.8 of 11199.0 um2; limit 10%)
   PASS SLVT 5.9% of the standard cells (4441 of 75670; limit 28%)
   PASS threshold voltage: 0 RVT cells on the 862 setup paths within 100 ps of the worst (106.3 ps); SLVT 4441 cells, by class in build/pinto_gas_900/be/signoff/slvt_classes.tsv
   PASS scan shift: 16 chains of 802 to 803 flops return their patterns, all 12835 scan flops on them
   PASS reset unknowns: no valid, ready or last output unknown from the fourth reset edge on, 256 rank beats after an empty pass
   LEF compare: PASS (build/pinto_gas_900/be/handoff/pinto_gas.lef against build/pinto_gas_eco/be/handoff/pinto_gas.lef)
   func   slow  south  in_setup      106.33    106.33    +0.00 ok       109.85    +3.52 FAIL
   Hand-off read-back: FAIL, 2 of 96 figures off the flat timing

The hand-off read-back fails on g7. The Liberty model reads ``spill_ready``'s
setup at SS 3.5 ps better than flat timing, in both modes, against a tolerance
of 2 ps optimistic; the netlist with its SPEF agrees with flat timing. On g6 the
same check passed. ``spill_ready``'s input buffer stands at its pin in both, and
the cause was not found in the first release run. It was then traced to the
model's writer, which leaves out the worst path from ``spill_ready`` because it
leaves a full adder through the arc from its CON output to its SN output; the
views stage now replaces such tables by the timer's figures, and the read-back
passes with ``spill_ready``'s setup at SS 0.57 ps optimistic (run
handoff-model).

SLVT cells by the class of the worst setup path through them (cells on no path
within a quarter of the period are "off critical"), and hold buffers by the
path they repair:

.. list-table::
   :header-rows: 1

   * - Class
     - SLVT cells
   * - Accumulate loops
     - 658
   * - ``spill_ready``
     - 319
   * - Apply adder
     - 166
   * - Base into bin select
     - 82
   * - Other ports
     - 73
   * - ``edge_valid``
     - 52
   * - Apply stages 1, 2 and 3
     - 51, 18 and 5
   * - Other
     - 91
   * - Off critical (gates that repair made SLVT on paths that ended with
       more slack)
     - 2,926
   * - Total
     - 4,441 (5.9%)

.. list-table::
   :header-rows: 1

   * - Hold buffers repairing
     - Cells
     - Area (um2)
     - Share
   * - Registers to SRAM inputs
     - 3,658
     - 315.5
     - 50.7%
   * - Scan shift
     - 3,452
     - 212.2
     - 34.1%
   * - Input ports
     - 1,123
     - 81.6
     - 13.1%
   * - Register to register
     - 214
     - 13.6
     - 2.2%

Not done
--------

* The ready trees and their registers were not placed as groups, and no RTL
  change went in, because the grade's placed timing asked for neither.
* The apply patch has no formal proof of its arithmetic (commit 9a9b935); it is
  not part of the grade.
* The hand-off read-back's miss above.
