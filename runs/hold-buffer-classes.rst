Hold buffers by path class
==========================

The 7,462 hold buffers of the layout of commit ae74c5f (full sign-off run full5,
538.9 um2, 4.93% of the standard-cell area) were sorted by the path each one
repairs. The hold-buffer share script (``scripts/hold_buffer_share.tcl``, run by
``make signoff-scripts`` on the final DEF) follows each buffer back to the
starts of the logic that drives it (input ports, SRAM outputs, register
outputs, tie cells) and forward to the ends it feeds (SRAM inputs, scan inputs,
other register pins, output ports). Buffers, inverters and delay cells are
passed through, and every other cell counts as one logic level. A buffer takes
the class of the shortest path through it in logic levels, because that is the
path that hold repair padded. A register's path back into its own D counts only
for a buffer that lies on no other path, since one clock pin launches and
captures it. Where shortest paths of different classes tie, the buffer is
shared equally among them. This was the case for 289 buffers, 271 of them
shared between input ports and register to register and 18 between register to
register and scan shift. The script writes ``hold_buffer_classes.tsv`` beside
its log and fails if a buffer lies on no path. Its summary on this layout was::

   7462 hold buffers: 3555 lie on shortest paths through logic, 289 are shared among classes
   PASS hold buffers 4.93% of the standard-cell area (7462 cells, 538.9 of 10923.4 um2; limit 10%)

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - Share of hold-buffer area
     - 30fad53, cells / um2
     - Hold budget estimate (um2)
   * - Input ports
     - 1,362.5
     - 97.72
     - 18.1%
     - 2,283.0 / 170.50
     - 40
   * - SRAM outputs to registers
     - 0
     - 0
     - 0
     - 4.5 / 0.28
     -
   * - Registers to SRAM inputs
     - 2,372.0
     - 215.89
     - 40.1%
     - 2,370.0 / 215.77
     - 20
   * - Scan shift
     - 3,338.0
     - 200.91
     - 37.3%
     - 3,425.0 / 213.99
     - 190
   * - Register to register
     - 389.5
     - 24.34
     - 4.5%
     - 891.5 / 59.55
     - 100 in reserve
   * - Other
     - 0
     - 0
     - 0
     - 0
     -
   * - Unclassified
     - 0
     - 0
     - 0
     - 0
     -
   * - Total
     - 7,462
     - 538.86
     - 100%
     - 8,974 / 660.10
     - 350

The layout of commit 30fad53 also repaired hold at global route, and it had
1,512 more buffers (5.97% of its cell area). Nearly all of the difference is on
input ports (920.5 cells) and register to register (502). This fits the
global-route parasitics, which put 1,077 ends short of hold where the extracted
routes put 103 (run hold-after-routing). The write side of the SRAMs gained 2
cells and scan shift lost 87, so these two classes are needs that the extracted
routes confirm.

The largest class is now the write side of the SRAMs, and 2,267 of its 2,372
cells sit on the write data of the bin buffers, as before the change. Each of
the 2,016 write-data bits that a staging mux drives has one to three delay cells
(1,772 have one, 237 two and 7 three), while the 1,056 bits tied low or driven
otherwise have none. The rest are mostly on bin addresses (67) and on the banks'
write pins (36). The hold budget expected the early SRAM clock to cover these
paths, and the bins do lead the register mean by 16.9 to 27.7 ps at FF (run
macro-clock). A hold check, however, pairs the early arrival of the launching
register with the late arrival of the SRAM. The SRAM trunk shares only the clock
port's net with the register tree, so the 5% derates apply to the whole of both
clock paths. At FF the earliest staging register of each bin arrives between 9.4
ps before and 0.7 ps after the late arrival of the bin's clock, where the budget
counted on 19 ps (a 27 ps lead less 8 ps of OCV). With 43 ps from clock to
output and 5 ps of wire against the 60 ps that the macro's hold and the
uncertainty require, each bit is therefore about 11 to 21 ps short before
padding.

Scan shift costs about what the budget estimated. The input ports now cost
2.4 times the estimate, down from four times, and most of them are still on
``edge_data`` and ``refill_data``, whose pins feed 478 and 284 hold buffers
through buffers alone (694 and 426 before). Register to register takes a
quarter of its reserve. Hold does not collect on the SRAM read side, where the
data leaves 196 ps after the SRAM clock.

The structural classes were compared with timing on a sample of this layout. A
timing session at FF with the layout constraints (``scan_en`` free) and the
final SPEF found the path of least hold slack through the input of 318 buffers
(60 from each class or shared pair, and all 18 of the smallest pair). All met
hold, with 16.1 to 87.2 ps of slack. The path's class was the buffer's class, or
one of its shared classes, for 310 of them. The 8 misses were 1 input-port
buffer in the ingress skid register whose worst path is the register's loop into
itself, 3 register-to-register buffers whose worst path starts at a port
(``spill_ready``, ``refill_req_ready``, ``rank_ready``), 3 register-to-register
buffers whose worst path ends at a bank's write data, and 1 shared buffer whose
worst path ends at a bank's read address. Four more worst paths were a
register's loop into itself in the ingress head register and the refill entries,
and were counted as register to register.

The script was seen to fail on a copy of this layout's final DEF with one
unconnected HB1xp67 added, with exit 1::

   unclassified                                    1.0      0.06    0.0%
   error: hold buffer hold_orphan lies on no path from a start to an end within 40 logic levels
   FAIL hold buffers 4.93% of the standard-cell area (7463 cells, 538.9 of 10923.5 um2; limit 10%), 1 with no class

An empty DEF also failed (``FAIL hold buffers: cannot read the DEF``).

Not checked: the classes of the other 7,144 buffers rest on the structural rule
alone, and the sample misses show that about 2.5% of buffers may belong to
another class by timing.
