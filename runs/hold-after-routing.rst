Hold repair after routing
=========================

The closure issue asked for the accumulate loop's setup margin, reported as
+7.3 ps at SS on bank 0's G5 loop. Reading the paths of the final layout of
commit 30fad53 (sign-off's database and its SS parasitics, sign-off's
constraints) showed that the +7.3 ps path is not the loop. It runs from the
``edge_valid`` port to ``u_ingress.skid_data[106]``, and it carries four hold
delay cells after its last gate:

::

   0.5000    0.8276 v input external delay
   ...
   0.0722    1.2003 v _095703_/Y (AO32x1_ASAP7_75t_R)
   0.0813    1.2824 v hold15017/Y (HB3xp67_ASAP7_75t_R)
   0.0813    1.3637 v hold17697/Y (HB3xp67_ASAP7_75t_R)
   0.0374    1.4011 v hold20977/Y (HB1xp67_ASAP7_75t_R)
   0.0833    1.4844 v hold17698/Y (HB3xp67_ASAP7_75t_R)
             0.0073   slack (MET)

Those cells hold the ``edge_data[106]`` branch of the same gate, but at FF that
D pin had 100.3 ps of hold slack, so they were far more than its hold needed.
One came from the repair after the clock tree and three from the repair at
global route. The global-route log showed the cause. With parasitics from the
global routes, 1,077 ends were up to 54.9 ps short of hold, and the repair added
3,969 cells. With the extracted routes, 4,675 of the layout's 8,766 delay cells
had more than 50 ps of hold slack at their output.

The loop itself
---------------

The loop's registers sit behind their bank's clock gate, on one or two leaf
buffers under it, so the skew between them is small. The table gives the worst
loop path of each bank (``result_sum`` endpoints, SS, sign-off's parasitics).
The skew is the capture clock's early arrival plus the reconvergence credit,
less the launch clock's late arrival.

.. list-table::
   :header-rows: 1

   * - Bank
     - Slack, 30fad53 (ps)
     - Slack, this run (ps)
     - Launch clock (ps)
     - Capture clock + credit (ps)
     - Skew (ps)
   * - 0
     - +51.1
     - +51.3
     - 333.0
     - 332.7
     - -0.4
   * - 1
     - +56.3
     - +58.0
     - 337.6
     - 333.3
     - -4.3
   * - 2
     - +64.2
     - +63.6
     - 328.0
     - 318.9
     - -9.2
   * - 3
     - +73.1
     - +74.4
     - 345.3
     - 331.6
     - -13.7

Bank 0's loop loses 0.4 ps to skew, so there was nothing to gain there by
grouping its registers. Its margin is the adder's logic depth, which the plan
already counts.

Change
------

Global route now repairs setup and slew only. Hold is repaired for the first
time since the clock tree in the ECO stage, on the extracted routes, with a
5 ps margin for the difference between the flow's extraction and sign-off's.
A trial folder from the old clock-tree database showed what that leaves to the
ECO stage:

::

   ECO: routed database, setup 0 ends (worst 35.7 ps), hold 103 ends (worst -23.7 ps), slew 0 pins
   ECO: 2379 cells added, 4907 nets routed again
   ECO: after the ECO, setup 0 ends (worst 35.7 ps), hold 0 ends (worst 9.6 ps), slew 0 pins

The ECO's detailed route ended with no violation. ``make views`` then rebuilt
the tile from synthesis with the frozen outline in the settings and gave the
same final DEF byte for byte as the trial folder, twice.

Result
------

The full sign-off (full5, ``signoff run`` with 8 cores, 21 minutes) passed every
check except ``record``, which compares the figures with runs/signoff.csv and
failed only because setup slack moved from the recorded 0.00726 ns to
0.0513 ns. Our own scripts were run on the same layout by ``make
signoff-scripts``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 30fad53 (signoff-4)
     - This run (full5)
   * - Setup slack, func, SS
     - +7.3 ps (port to ``skid_data``)
     - +51.3 ps (bank 0 G5 loop)
   * - Hold slack, FF
     - +5.5 ps
     - +9.5 ps
   * - Hold slack, SS
     - +17.9 ps
     - +27.3 ps
   * - Hold buffers (own script)
     - 8,974 cells, 5.97%
     - 7,462 cells, 4.93%
   * - Standard-cell area
     - 11,050 um2
     - 10,923 um2
   * - Clock skew, insertion
     - 36.5 ps, 306.3 ps
     - 36.9 ps, 306.6 ps
   * - Router violations, DRC beyond stock
     - 0, 0
     - 0, 0
   * - Power
     - 104.1 mW
     - 104.1 mW

The change was kept. The next full sign-off writes the new figures with
``--record``.
