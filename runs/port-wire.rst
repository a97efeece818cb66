Run port-wire: hand-off models raised for the ports' wires
===========================================================

Why
---

``make signoff`` over the six configurations, from a clean checkout of commit
996b6ef, exits with 2: the loop goes on after a failing tile and fails at the
end. The failing step is the 16-bin ECO's hand-off read-back, where the
Liberty model gives the south edge's least input hold slack at FF as 9.35 ps
(``refill_data[143]``) and flat timing 7.03 ps (``refill_data[203]`` to
``u_refill.arrived_data[140]``), 2.32 ps optimistic against the 2.0 ps
tolerance. The other five configurations pass every part of ``make signoff``
in the runs below.

Build
-----

The build folder started empty (a new machine), and every configuration was
laid out again from the committed files of 996b6ef. The final DEFs equal
release 1.6's byte for byte (SHA-256 prefixes): 12-bin 4e045503, 16-bin
6985a974, 12-bin ECO 50c7165f, 16-bin ECO af785c67, grade 49a1c3ac, compact
8bc15969.

Cause
-----

Path reports of ``refill_data[203]`` falling, hold, FF, functional mode, read
in the read-back's flat and model sessions:

.. list-table::
   :header-rows: 1

   * - Item
     - Flat timing
     - Model
   * - Driving cell's delay at the data pin (ps), slew (ps)
     - 21.39, 41.70
     - 16.51, 35.70
   * - Driving cell's delay at ``clk`` (ps), slew (ps)
     - 11.85, 22.84
     - 8.93, 20.31
   * - Hold requirement from the pins (clock path less data path plus check)
     - 155.34 ps
     - 150.04 ps (the table)
   * - Slack
     - 7.03 ps
     - 10.37 ps

The model writer times each input from an ideal ramp at the pin, and the
model stands for the pin's wire by a lumped capacitance (13.4 fF here: the
pin's wire runs to a ``BUFx3`` far from the edge). Under the constraints'
driving cell the netlist sees the driver load the wire's resistance and
capacitance, which changes the driver's delay and the slews at the data and
clock pins. Timed from ideal ramps at the flat slews in the same netlist, the
hold requirement is 149.45 ps, as the table gives it; so the table is right
for the ideal ramp that the views stage's table check uses, and that check
cannot see the difference. The read-back compares each edge's worst figure
only, so it saw this port and missed larger ones elsewhere: per port, the
16-bin tiles' models gave up to 9.14 ps more hold slack than the netlist at
SS (``refill_data[20]`` falling), in the 16-bin tile too, whose read-back had
passed.

Change (commit 8e90245)
-----------------------

* The views stage writes its checked model to be/model.
* The read-back script writes, with ``PORTS_OUT`` set, every input port's
  worst setup and hold slack for rising and falling data, from the ports'
  slack properties (these equal the worst path from the port within 0.01 ps
  on the 16-bin ECO at FF; a netlist session takes about a minute).
* ``scripts/model_port_wire.tcl`` takes the netlist's and the written model's
  figures in both modes under the hand-off constraints and raises each setup
  and hold table, as a whole, by the most slack that the model gives beyond
  the netlist, rounded up to 0.01 ps. No table is lowered. A missing file, an
  unparsed line, a port constant in one view only or a table that no mode
  times stops it.
* ``make model-port-wire-test`` lowers ``refill_valid``'s rise hold table of
  the fast model by 3 ps and checks the raise against the figures. On the
  16-bin ECO it passes ("raised by 1.96 ps; the unchanged model gives -1.04 ps
  more slack than the netlist there"). On a copy of the correction that
  raises nothing it fails: "refill_valid's rise hold table was raised by 0 ps,
  where the unchanged model gives -1.04 ps more slack than the netlist and the
  lowered one 1.96 ps".

Tables raised (of 1,944 setup and hold tables a corner)
--------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Corner
     - Raised
     - Largest hold raise (ps)
     - Largest setup raise (ps)
   * - 12-bin
     - SS / FF
     - 840 / 838
     - 1.59 / 1.91 (``refill_data[86]`` fall)
     - 1.29 / 1.40
   * - 16-bin
     - SS / FF
     - 845 / 857
     - 9.14 / 7.21 (``refill_data[20]`` fall)
     - 0.96 / 1.08
   * - 12-bin ECO
     - SS / FF
     - 839 / 838
     - 1.59 / 1.91 (``refill_data[86]`` fall)
     - 1.29 / 1.41
   * - 16-bin ECO
     - SS / FF
     - 845 / 860
     - 9.14 / 7.21 (``refill_data[20]`` fall)
     - 0.99 / 1.09
   * - Grade
     - SS / FF
     - 897 / 919
     - 5.47 / 5.85 (``refill_data[86]`` fall)
     - 0.62 / 0.58
   * - Compact
     - SS / FF
     - 739 / 945
     - 0.99 / 1.31 (``refill_data[232]`` fall)
     - 0.44 / 0.41

Most setup raises are below 0.5 ps; the hold raises gather on the south edge's
inputs.

Hand-off read-back after the change
-----------------------------------

``make handoff-check`` passes on all six (112 figures each), and the abstract
check passes on all six. South edge's least input hold slack at FF, functional
mode, flat / model (ps): 12-bin 13.85 / 12.19, 16-bin 19.38 / 18.26, 12-bin
ECO 15.05 / 13.38, 16-bin ECO 7.03 / 7.03, grade 15.06 / 14.60, compact
13.62 / 13.50. Over all figures the model now lies between 16.13 ps
pessimistic and 1.34 ps optimistic (the optimistic ones are output hold
figures, which the change does not touch).

Sign-off of this build
----------------------

Each configuration's parts of ``make signoff`` were run one tile at a time,
with ``SIGNOFF_FLAGS="--release -j 4"``, two sign-off runs at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off command, --release
     - Own checks
     - Read-back and abstract
   * - 12-bin
     - SIGNOFF PASS, 29 passed (``make TILE=pinto_gas signoff``, exit 0)
     - pass
     - pass
   * - 16-bin
     - SIGNOFF PASS, 29 passed (``make TILE=pinto_gas_16bin signoff``, exit 0)
     - pass
     - pass
   * - 12-bin ECO
     - SIGNOFF PASS, 30 passed (the command alone)
     - pass
     - pass
   * - 16-bin ECO
     - SIGNOFF PASS, 30 passed (the command alone)
     - pass
     - pass
   * - Grade
     - SIGNOFF PASS, 30 passed (the command alone)
     - pass
     - pass
   * - Compact
     - SIGNOFF PASS, 30 passed (the command alone)
     - pass
     - pass

The 12-bin and 16-bin tiles ran ``make signoff`` whole; their read-back ran
after the change, in the same make. For the other four the sign-off command,
``make signoff-scripts`` and ``make handoff-check`` ran first as separate
commands on the same build, since running their views by make beside another
tile's make of the same start tile would have made that tile's views twice at
once. At commit daec4f1, ``make TILE=pinto_gas_16bin_eco signoff`` and ``make
TILE=pinto_gas_eco signoff`` (``--release -j 4``, side by side) then ran whole
and exited 0: SIGNOFF PASS with 30 checks each, own checks, read-back and
abstract check passing. The grade and the compact tile were not run through
``make signoff`` whole, and ``make signoff`` over all six as one command was
not run. After the
last sign-off run, ``make TILE=... views handoff-check`` for each of the six
at commit 8e90245 ran no layout, timing or model step (every stage's inputs
unchanged) and printed the read-back's and the abstract check's PASS lines.

Seen on the way
---------------

* ``make check`` in the working build at daec4f1 (not a clean clone): 31
  passed, 0 failed.
* ``make -j4 views`` on an ECO tile fails at times: its sub-makes of the
  start tile (``final``, ``synth`` and the views) run side by side and write
  the same stamp's temporary file ("mv: cannot stat
  'build/pinto_gas_16bin/stamps/synth.sha.new'"). Plain ``make``, which
  ``make signoff`` uses, runs them in turn. The two view-change tables now
  make the start tile's views once; the other sub-makes are as before.
  (The sentence on plain ``make`` was wrong: ``make signoff`` runs its
  read-back step with ``-j4``, where the same race can fail it; run
  make-lock.)
