Vertex count ECO
================

Release 1.2 adds the vertex count to both tiles as an ECO on release 1.1's
routed databases (plan, section Vertex count). The ECO stage
(``eco/vertex_count.tcl``) starts from each tile's final database, which make
rebuilds and checks against release 1.1's final DEF by SHA-256, and ends with
a filled database that the final stage, the GDS merge and the views take as
they take a full layout's.

The change
----------

Synthesized alone, the added logic is 189 cells, 43 of them registers, and
27.0 um2: 34 configuration registers in the ingress, a 4-bit bin counter and
the phantom flag's 5 stages in apply, the offset compare and 32 OR gates that
zero a phantom's rank behind the rank register. The stage adds 2 leaf buffers
and 43 scan-hop buffers to that.

The first version put the mask in front of the rank register, between the
adder and its D pins. The changed RTL passed equivalence there, but the placed
setup slack of the adder's path fell to 8.2 ps (12 bins) and 2.2 ps (16 bins)
in the stage's own extraction, against 35.7 and 28.5 ps before the ECO. The
mask moved behind the register, which costs one more flag register and keeps
the adder's path as it was. The second version tapped the new scan hops
straight onto registers' QN nets, and one long hop doubled the load of an
accumulator register's QN net (22.7 fF against 11.0), taking 20 ps off the
bank 1 loop; the hops now start at a buffer beside the chain's flop. The
third version moved every non-scan reader of the rank register's QN net to the
mask, and in the 16-bin tile that reader was the hold buffer in front of the
next flop's SI, which broke chain 0 (the scan-shift check failed on it).
Readers are now sorted by what they reach. The 12-bin tile had no such reader,
and its layout came out as in the third version, byte for byte.

Results
-------

Sign-off's frozen figures against release 1.1's final DEF, the sign-off
figures and the project's own checks, on the final ECO layouts (12-bin final
DEF 459f1b1a..., 16-bin 7b2243bb...), from the release runs of both releases
(run release-1.2; release 1.1's figures from run release-1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 12-bin, release 1.1
     - 12-bin, ECO
     - 16-bin, release 1.1
     - 16-bin, ECO
   * - Cells added, removed, resized, moved
     -
     - 271, 0, 0, 0
     -
     - 270, 0, 0, 0
   * - Nets routed again (sign-off's count)
     -
     - 501
     -
     - 580
   * - Setup slack at SS
     - +51.3 ps
     - +51.3 ps
     - +42.0 ps
     - +42.0 ps
   * - Hold slack at FF
     - +9.5 ps
     - +9.0 ps
     - +7.5 ps
     - +7.5 ps
   * - Skew over registers and SRAM clock pins
     - 75.3 ps
     - 75.4 ps
     - 71.6 ps
     - 71.7 ps
   * - Insertion delay at SS
     - 325.3 ps
     - 325.6 ps
     - 303.6 ps
     - 303.6 ps
   * - SRAM clock lead on the register mean at FF
     - 16.9 ps or more
     - 17.1 ps or more
     - 11.9 ps or more
     - 12.0 ps or more
   * - Hold buffers, share of cell area
     - 4.93%
     - 4.92%
     - 4.02%
     - 4.01%
   * - Power on the workload, TT
     - 104.1 mW
     - 104.2 mW
     - 125.9 mW
     - 126.0 mW
   * - Static drop, worse rail
     - 1.26%
     - 1.26%
     - 1.29%
     - 1.29%
   * - Scan chains
     - 16 of 799 or 800
     - 16 of 802 or 803
     - 16 of 915 or 916
     - 16 of 918

Of the 271 and 270 cells added, 234 are the change's own (189, 2 leaf
buffers, 43 hop buffers) and 37 and 36 come from repair, mostly hold cells on
the new scan hops and buffers on the flag's fan-out of 32. That is within the
bound of 350 that the plan derives. No start cell moved or changed its master.
The stage routed 418 (12-bin) and 416 (16-bin) nets again by its own count,
which takes each net whose pins changed; sign-off's figure also counts nets
whose wires the router moved beside them.

The leaf buffers came out BUFx6f (ingress) and BUFx4 (apply) in LVT for the
12-bin tile and BUFx12 and BUFx6f in SLVT for the 16-bin tile. Before routing,
the stage's clock check gave release 1.1's skew and insertion in both tiles
(75.3 and 325.3 ps, 71.6 and 303.6 ps), with the start's parasitics for the old
wires and none for the new; after routing they moved by 0.3 ps at most.

Checks on the placed ECO, before routing, with ``-D stage=15_eco_placed``,
passed in both tiles: ``equiv`` against the resynthesized netlist (6 of 6
items, 155 s and 175 s) and ``rtl`` against the changed RTL (7 of 7, 361 s and
425 s), with 60 compare points of the multiplier resting on random cycles as
in release 1.1. Neither run checked the released placed layout. Their inputs,
as each run's report.json lists them, against the release's:

.. list-table::
   :header-rows: 1

   * - Run
     - Started
     - ``apply_unit.v`` after the patch
     - Placed DEF
     - Registers compared
     - Version
   * - 12-bin
     - 05:18, before the first ECO commit (7925d3d, 05:51)
     - 34f179a7... (released 27f410fe...)
     - 6db4cc00... (released 611fee5d...)
     - 12,834 (released 12,835)
     - first, mask ahead of the rank register
   * - 16-bin
     - 05:51, after c444d4f and before b670fc4 (07:02)
     - 27f410fe..., as released
     - 6eb12e34... (released a0c8c36d...)
     - 14,688, as released
     - third

Every committed patch already puts the mask behind the register, and the
12-bin run's placed DEF has neither the phantom flag register nor the masked
rank nets. The 16-bin run had the released RTL and netlist. Its placed DEF
differs from the released one in a single connection, where the hold buffer
``hold14957`` in front of chain 0's scan input reads the masked net of rank
bit 14 instead of the register's QN net (the break that b670fc4 fixed). Both
checks hold ``scan_en`` at 0 and so never compare that path. The released ECOs
were checked by ``equiv`` and ``rtl`` only after routing, in the full sign-off
of run release-1.2, which proved every output, register and macro input of
the final layouts (12,835 and 14,688 registers) equal to the resynthesized
netlist, and to the changed RTL apart from the same 60 multiplier points.

Run time
--------

In the clean clone of release 1.2 (run release-1.2), on 8 threads beside the
other stream's sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - 12-bin
     - 16-bin
   * - Full flow, ``make final`` of the release 1.1 tile from the RTL
     - 129 s
     - 152 s
   * - ``make final`` of the ECO tile from the start's database: synthesis of
       the changed RTL and of the added logic, the ECO stage, the final stage
     - 134 s
     - 170 s
   * - The ECO stage alone
     - 103 s
     - 130 s

On this machine the ECO saves no time against a full flow, since both take a
few minutes. About half of the stage goes to the four clock sessions before
routing, and most of the rest to the incremental routing. What the ECO keeps is
every start cell, wire and clock branch outside the change, which a new run of
the flow would not: both ECO layouts came out of the clean clone byte for byte
as in the working build (final DEFs 459f1b1a... and 7b2243bb...).

The abstract
------------

Each ECO tile's LEF is release 1.1's byte for byte (``make views`` compares
them), so the pins, the outline and the blockages are unchanged. The port arcs
of the Liberty views move by a few picoseconds; the integration notes list
them.

Not checked
-----------

* The clock check before routing has no parasitics for the two new leaf nets,
  so it reads their registers a little early; the final layouts' own checks
  measured them.
* The ECO stage is not in CI.
