Clock trunk for the SRAMs
=========================

The first full pass missed the skew and insertion limits (90.0 and 369.4 ps at
SS after routing). With estimated wires the tree builder's own register tree
spread the registers over only 15.8 ps at SS (317.8 to 333.6 ps), so the damage
came from hanging the SRAMs back on. Each macro's BUFx12 stood at the macro but
was driven from a trunk net of the register tree, so its long wire loaded that
net. On ``clknet_3_3_0_clk`` the fan-out went to 10, with 62 fF and 81 ps of
slew, and the gated staging flops below it (``g_bin[9].slot[4]`` and others)
arrived at 385 ps. Repair afterwards changed almost nothing.

The fix (the clock-tree stage as committed after 852d8f9) keeps the
builder's tree for the registers and gives the SRAMs a trunk of their own: one
BUFx12 on the clock port's net beside the root buffer, BUFx16f nodes along the
central channel, a BUFx12 at each macro clock pin, and BUFx2 padding until a
pin leads the register mean by 27 ps at FF or by no more than 55 ps the latest
register at SS. The trial ran on the placement of the first full pass, stages
07 to 12 in a separate results folder.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - First pass, routed
     - Tree stage, estimated
     - Routed and extracted
   * - Skew SS / FF
     - 90.0 / 67.7
     - 48.0 / 30.8
     - 56.6 / 29.2
   * - Insertion SS / FF
     - 369.4 / 223.0
     - 315.3 / 185.7
     - 333.4 / 192.4
   * - SRAM lead at FF
     - 9.5 at least
     - 9.1 at least
     - 1.5 to 12.6
   * - Clock-pin slew at TT
     -
     - 35.9
     - 36.5
   * - Setup WNS / hold WNS
     - 72.6 / 6.2
     - 40.6 / 5.9
     - 25.0 / 2.9
   * - Hold-buffer share
     - 3.3%
     - 3.0%
     - 4.4%

Tried and dropped: branches off the register tree's lower nets (they load its
trunk the same way, and arrive too late to leave room), BUFx16f side roots on
the port net (registers 15 ps later), and an SS allowance of 62 or 70 ps
(routed skew 84.8 and 80.2 ps).

Open: the SRAM lead at FF is short of the planned 27 ps, because the SS bound
binds first; hold repair covers it. Routing moved the latest registers up to
34 ps later than the tree stage estimated, for reasons not found. The global
route stage repairs hold on an estimate that priced the clock badly in one run
(131.8 ps of skew against 56.6 after routing) and added 2,196 hold buffers.
