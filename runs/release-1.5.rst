Release 1.5
===========

Release 1.5 mends two faults in every configuration (design review, RS-1 and
RS-2) and lays every tile out again. The refill port took a returned beat as
owed before the request for its bin had been offered, and no sign-off mode
timed ``scan_en``. The RTL change is in ``rtl/refill_port.v``, so the 12-bin
and 16-bin tiles, their vertex-count ECOs, the grade and the compact tile all
change. Each tile keeps release 1.1's pins, outline and abstract.

Refill port
-----------

The port counted a spilled bin as owed from the moment the previous bin's last
word matched (from gather start for the lowest spilled bin), and judged a beat
held in its pin register against the owed state after the edge that had
transferred it. A register of one bit a bin now records that the bin's request
has been offered. It is set on the first edge that finds ``refill_req_valid``
high with the bin and cleared at gather start, and a bin is owed only with its
bit set. The beat is judged in the cycle after its transfer, when the bit
still shows what was offered before that edge.

The tests were written from the interface by an engineer who had not written
the RTL, and each was run on the mended port and on the port of 85e13d2:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend (85e13d2)
     - After
   * - ``unit-refill-owed``, ``first_edge`` (stray beat on the edge that raises
       ``refill_req_valid``)
     - ``MISS first_edge edge 78: word 0 pushed with slot 0 447a0000 index 0,
       due 3f800000 index 64``
     - pass
   * - ``early_bin`` (stray beat for bin 1, 600 cycles before its request)
     - ``MISS early_bin edge 161: word 20 pushed (slot 0 447a0000) while no
       word is due``
     - pass
   * - ``unspilled_first`` (bin 0 unspilled, stray beat for bin 2 during bin
       0's gather)
     - ``MISS unspilled_first edge 48``
     - pass
   * - ``owed_unaccepted`` (control: words answered before the request is
       accepted, word 0 on the first owed edge)
     - pass
     - pass
   * - ``tile-refill-stray``, ``stray_first_edge`` at 12 and 16 bins (case A
       of the fault, top-level bench)
     - ``BENCH FAIL cycle 297: rank beat 0 of 256: got 447a0000...``, then the
       lost word 0's four ranks
     - ``BENCH PASS``
   * - ``stray_early_bin`` at 12 and 16 bins (case B)
     - ``BENCH FAIL cycle 1471: rank beat 256 of 512: got 447a0000...`` (vertex
       ``base + 1024``)
     - ``BENCH PASS``
   * - ``stray_unspilled`` at 12 and 16 bins
     - ``BENCH FAIL cycle 1419: rank beat 256 of 512``
     - ``BENCH PASS``

The top-level runs come from ``tests/refill/stray_beat.patch`` on a copy of
the locked bench. Case A needed a router mode that answers from the cycle in
which the request is first offered, since the bench's router waits for the
request to be accepted. The patch leaves the bench's other runs as they were
(``random``, ``reset_keep``, ``reset_channel`` and ``flush_spill`` end on the
same lines on the copy). The sign-off bench, which is locked, sends no stray
beat, and its figures did not change (16,730 cycles on the 12-bin workload).

Layouts
-------

The first layout of the mended RTL let the pin placer order the pins afresh,
and 1,497 lines of the 12-bin tile's PINS section moved. Each tile now takes
every signal pin from a table in ``flow/pins/``, the die and PINS section of
release 1.1's final DEF, which the previous sources rebuilt byte for byte here
(60ad25ad... for 12 bins, 088cf326... for 16). With the table the 12-bin
layout's LEF and the 16-bin layout's equal release 1.4's byte for byte, and
so do the ECO tiles'.

Two own checks stopped on the new layouts and were mended before sign-off:

* The views stage's model check expected every output arc at one clock-slew
  index, and the capacitance of a pin right after its direction. On the new
  layouts the model writer gave 305 of the 12-bin tile's 1,017 slow-corner
  output arcs other clock slews, and put ``same_signal : "!rank_data[91]"``
  ahead of ``scan_out[1]``'s capacitance, because chain 1 now ends on that
  output's register. The check now sweeps each arc at its own clock slews.
* The 12-bin ECO's first layout failed the own skew check at 82.8 ps (limit
  80), insertion 344.8 ps. The ingress leaf buffer beside
  ``u_ingress.head_data[136]``'s leaf put its 34 registers 22 ps after the
  register mean. The ECO stage now chooses the parent net or the one above it
  with the size, and the ingress leaf hangs one level higher as BUFx4:
  76.7 ps and 338.6 ps.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF
     - Setup, hold at the final stage (ps)
     - ECO cells added
   * - ``pinto_gas``
     - 39922d4d...
     - +21.4, +9.1
     -
   * - ``pinto_gas_16bin``
     - d35bc22c... (first layout c85d1783...)
     - +58.8, +6.7 (first +44.0, +9.7)
     -
   * - ``pinto_gas_eco``
     - 5addee48...
     - +21.4, +9.2
     - 252, none moved
   * - ``pinto_gas_16bin_eco``
     - 2bbcb952... (first layout aa0a99ef...)
     - +59.3, +6.7 (first +36.0, +9.6)
     - 273, none moved (first 278)
   * - ``pinto_gas_900``
     - 1036be10...
     - +93.7, +8.0
     -
   * - ``pinto_gas_compact``
     - bf873370...
     - +57.9, +9.7
     -

The first 16-bin ECO was run twice. A make that wrote its clock tables started the
ECO stage again while the first one ran, and both wrote one folder; the
stage was then run alone, and its final DEF equals the first one's.

16-bin SRAM clock trunk
-----------------------

The first release 1.5 layout of the 16-bin tile failed the own SRAM clock
check: bin buffer 2's clock pin arrived 4.2 ps after the register mean at FF,
and bin buffer 15's level with it. Its trunk was the 12-bin tile's: columns
within 100 um share a BUFx16f node, and the nodes form one chain a side. The
end groups (bins 0 to 3 and 12 to 15) hung on the last node of a chain whose
nodes also fed the nearer columns' long drops, so each of those nodes took 25
to 35 ps at FF; a trace of the clock tree stage's database put bin 2's node
output at 130 ps and its pin at 173.3 ps, against a register mean of 165.7 ps.
Bins 2 and 15 were not padded at all, so only a faster branch could mend them.

Trials of the clock tree stage alone, from the same placement in a scratch
folder (the latest SRAM pin's lead on the register mean at FF before
routing; positive is ahead):

.. list-table::
   :header-rows: 1

   * - Trunk
     - Latest SRAM pin's lead (ps)
   * - as the 12-bin tile (the failed layout's stage, repeated exactly)
     - -8.8
   * - columns within 60 um share a node
     - -7.1
   * - BUFx24 trunk buffers
     - -23.7
   * - a chain of its own for the farthest group on each side
     - -1.8
   * - own chain, 60 um
     - +0.7
   * - own chain, 60 um, stretches of 160 um
     - +5.6
   * - own chain, 60 um, BUFx16f at each macro pin
     - +6.1
   * - own chain, 60 um, BUFx8 at each macro pin
     - +3.6
   * - own chain, 60 um, BUFx12f trunk buffers
     - +6.3

Three tile settings now shape the trunk (``macro_group_span``,
``macro_trunk_size``, ``macro_far_chain``), whose defaults are the previous
trunk, and the 16-bin tile takes the last row of the table. Routed, the 16-bin
tile's own checks pass: its SRAM pins lead the register mean at FF by 12.0
(``g_bin[4]``) to 23.9 ps, short of the planned 27 ps, and lead the latest
register at SS by at most 62.3 ps; skew 62.3 ps (was 71.3), insertion
270.7 ps (was 272.0), largest clock slew 61.5 ps at SS. Its final DEF is d35bc22c..., and the
16-bin ECO on it adds 273 cells and moves none (final DEF 2bbcb952...).

With the SRAM clocks earlier, the 16-bin tile's worst hold at FF is the
input path from ``scan_in[7]`` to the first register of chain 7, whose clock
arrives 24 ps after the port budget's reference pin: +2.0 ps at sign-off
(+7.6 on the first layout). The flow's own report after the final stage gave
+6.7 ps.

The other tiles were laid out again with these settings and with the layout
constraints' corrected comment (commits 0cd7f4b and 0956d19), and their final
DEFs came out byte for byte equal to those that were signed off: 12-bin
39922d4d..., 12-bin ECO 5addee48..., grade 1036be10... and compact
bf873370...

scan_en
-------

The shift mode leaves ``scan_en`` free under the west edge's budgets (2 ns
maximum, 0 minimum at 10 ns). On the 12-bin layout sign-off's slack check
passed 36 of 36 items, and the worst shift setup is now ``scan_en`` into a bin
stage's clock gate (7.36 ns at SS). The shift mode's worst hold, 9.2 ps at FF,
is a scan path. Timed endpoints rose from 57,626 to 70,591 and exceptions fell
from 2 to 1.

The views stage writes each corner's model from a copy of the functional
constraints without the ``scan_en`` case analysis, so the models carry four
more tables, ``scan_en``'s setup and hold. On a trial layout of the mended RTL
the model written so differed from one written with ``scan_en`` at 0 in those
four tables only. The shift mode's hand-off constraints leave
``scan_en`` free with its budgets, and the read-back times ``scan_en`` as a
group of its own in the shift mode.

Sign-off
--------

Sign-off ran in the working build, one configuration after the layout it
judges, at most three runs side by side. The first runs of the 12-bin and
16-bin tiles, at f7e44f8, passed every check but the record, since the mended
layouts and ``scan_en``'s paths moved the recorded figures (timed endpoints
57,626 to 70,591 on 12 bins, exceptions 2 to 1, setup +51.3 to +38.9 ps).
Their figures went into ``runs/signoff.csv`` and the runs were repeated. The
12-bin tile's first read-back failed too, on the west inputs' setup in the
shift mode (the model 287.9 ps pessimistic at SS), because the model of that
run had no ``scan_en`` arc while flat timing now timed ``scan_en``; the views
stage and the read-back were changed (765681a) before the runs below. The
ECO tiles, the grade and the compact tile first had runs of the checks that
give the recorded figures (size, placement, routing, power, slack,
exceptions, constrained), and the grade a whole run. The second layouts of
the 16-bin tiles each had such a run with ``--record``, which renewed their
rows of ``runs/signoff.csv`` (9b98272, a885df8), before their whole runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Setup at SS, hold at FF (ps)
   * - ``pinto_gas``
     - 3be6f6c
     - ``SIGNOFF PASS pinto_gas: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - +38.9, +9.2
   * - ``pinto_gas_16bin``
     - 6a8295d
     - ``SIGNOFF PASS pinto_gas_16bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - +74.8, +2.0 (first layout at 3be6f6c: ``SIGNOFF PASS``, 29 passed,
       +58.8, +7.6)
   * - ``pinto_gas_eco``
     - 2724e1d
     - ``SIGNOFF PASS pinto_gas_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - +38.9, +4.3
   * - ``pinto_gas_900``
     - 5d8e485
     - ``SIGNOFF PASS pinto_gas_900: 30 passed; not applicable: antenna, rebuilt, levels, faults``
       (the first whole run, at 2724e1d, failed only the record, whose
       figures then went in at f966c69)
     - +97.6, +7.4
   * - ``pinto_gas_compact``
     - 1bf4d5e
     - ``SIGNOFF PASS pinto_gas_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - +76.1, +9.3
   * - ``pinto_gas_16bin_eco``
     - a885df8
     - ``SIGNOFF PASS pinto_gas_16bin_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - +74.8, +2.2

The runs of the 12-bin tile, the 12-bin ECO, the grade and the compact tile
judged final DEFs that the later commits rebuild byte for byte (section 16-bin
SRAM clock trunk). Between their commits and the present one the changes are
the layout constraints' comment, the 16-bin tile's trunk settings with the
clock tree stage that reads them, the 16-bin tiles' layouts, the generator of
the README's results table, documents and records.

Memory bound the schedule. The kernel ended processes for memory several
times in the session: the 12-bin ECO's first sign-off run (after its bench
check) and a clock table of its own checks, the first figure runs of the grade
and the compact tile and the grade's second, a timing session of the 16-bin
ECO's first views, and two read-back sessions of the 12-bin ECO. Each was run
again. A sign-off
run's own process holds 7 to 14 GB, and its timing sessions 2 to 7 GB each.
In the second session three runs side by side no longer fitted either: the
kernel ended the grade's first whole run of that session (37 minutes in,
with the 16-bin ECO's own checks beside three sign-off runs) and the 16-bin
tile's whole run twice (beside two other sign-off runs and a layout, and
again at a higher OOM score beside two others, to see whether it fitted). Later own checks and
layouts ran at a higher OOM score than the sign-off runs, so the kernel ended
those first (the 12-bin ECO stage once, three timing sessions of the compact
tile's own checks). Each was run again; at most two sign-off runs were then
side by side.

The own checks and the read-back on the signed-off layouts (the 12-bin tile
and its ECO in the first session, the others in the second):

::

   pinto_gas:        PASS clock skew 76.5 ps (limit 80), insertion delay 338.0 ps (limit 350)
                     PASS SRAM clock arrival at least 23.6 ps ahead of the register mean
                     PASS hold buffers 4.04%, SLVT 4.1%, utilization 52.0% / 56.3%
                     PASS scan shift: 16 chains of 800 to 801 flops; reset unknowns none
                     Hand-off read-back: PASS, 112 figures; Abstract check: PASS
   pinto_gas_16bin:  PASS clock skew 62.3 ps, insertion delay 270.7 ps
                     PASS SRAM clock arrival at least 12.0 ps ahead of the register mean
                          (first layout: FAIL, -4.2 ps at g_bin[2], func fast)
                     PASS hold buffers 5.06%, SLVT 4.2%, utilization 52.0% / 56.2%
                     PASS scan shift: 16 chains of 916 to 917 flops; reset unknowns none
                     Hand-off read-back: PASS, 112 figures; Abstract check: PASS
   pinto_gas_eco:    PASS clock skew 76.7 ps, insertion delay 338.6 ps
                     PASS SRAM clock arrival at least 23.7 ps ahead of the register mean
                     PASS hold buffers 4.04%, SLVT 4.1%, utilization 52.0% / 56.4%
                     PASS scan shift: 16 chains of 802 to 803 flops; reset unknowns none
                     Hand-off read-back: PASS, 112 figures; Abstract check: PASS
   pinto_gas_900:    PASS clock skew 60.9 ps, insertion delay 326.9 ps
                     PASS SRAM clock arrival at least 4.7 ps ahead of the register mean
                     PASS hold buffers 5.47%, SLVT 6.0%, utilization 52.2% / 56.9%
                     PASS threshold voltage: 0 RVT cells within 100 ps of the worst
                     PASS scan shift: 16 chains of 802 to 803 flops; reset unknowns none
                     Hand-off read-back: PASS, 112 figures; Abstract check: PASS
   pinto_gas_16bin_eco: PASS clock skew 62.3 ps, insertion delay 270.7 ps
                     PASS SRAM clock arrival at least 12.1 ps ahead of the register mean
                          (first layout: FAIL, -3.8 ps)
                     PASS hold buffers 5.05%, SLVT 4.2%, utilization 52.0% / 56.3%
                     PASS scan shift: 16 chains of 919 flops; reset unknowns none
                     Hand-off read-back: PASS, 112 figures; Abstract check: PASS
   pinto_gas_compact: PASS clock skew 50.2 ps, insertion delay 288.0 ps
                     PASS SRAM clock arrival at least 4.0 ps ahead of the register mean
                     PASS hold buffers 4.66%, SLVT 2.5%, utilization 62.0% (its own outline rule)
                     PASS scan shift: 16 chains of 802 to 803 flops; reset unknowns none
                     Hand-off read-back: PASS, 112 figures; Abstract check: PASS

The 16-bin tile's LEF of the second layout equals release 1.4's byte for byte
(compared with the file that commit 85e13d2 builds), and the views stage finds
its ECO's equal to it.

``scan_en`` in the read-back, shift mode, flat timing against the model (ps):

::

   pinto_gas        SS setup 7357.98 / 7358.91   hold 90.82 / 89.46   FF hold 48.52 / 47.36
   pinto_gas_16bin  SS setup 7403.34 / 7403.88   hold 104.26 / 103.76  FF hold 67.63 / 67.08

Not run or not checked
----------------------

* No clean-clone release run was made for release 1.5; the sign-off runs are
  of the working build. CI passed on the landing of commit 1bf4d5e, before
  the 16-bin tiles' second layout, whose change lies in the clock tree stage
  that CI does not run. Before that landing CI's steps were run one by one on
  the working build where they changed: ``make unit`` (pass), ``make
  tile-refill-stray`` (pass), the floorplan check of the four placed tiles and
  its bad-input test of the compact tile (pass), equivalence of the four placed
  netlists (pass), and the early sign-off of the 12-bin tile (partial, 5
  passed); the early runs of the other three were stopped for memory.
* No drc windows were drawn beyond those of the sign-off runs themselves.
