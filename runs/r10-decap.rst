r10: decap cells and rule M1.b
==============================

Release 1.0 filled the rows with plain fill alone, on the statement that the
kit's decap cells break rule M1.b (Metal1 space or notch, 0.18 um) of the
kit's DRC deck. No run had shown it. This record covers three builds of the
block from the RTL through the ECO stage to the GDS, each with 4 threads on
a clone of commit 3636cd9 and about 3 minutes long, and runs of the kit's
KLayout deck on their GDS and on test layouts. The builds agree line for line
in every stage summary up to global routing and differ only in the fill.

.. list-table::
   :header-rows: 1

   * - Build
     - Fill list
     - Decap cells placed
   * - A
     - ``sg13g2_decap_8``, ``sg13g2_decap_4``, then ``sg13g2_fill_8``,
       ``_4``, ``_2``, ``_1``
     - After detailed routing, by the fill step and again by the ECO stage
   * - B
     - ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2``, ``_1``
     - After detailed routing, as in A
   * - C
     - As B, with ``flow/decap.tcl`` run before detailed routing
     - Before detailed routing, and by the ECO stage around its changes

Build A placed only 9,051 decap cells, at the places of the 9,051
``sg13g2_fill_4`` of release 1.0, because the fill command chose
``sg13g2_fill_8`` over ``sg13g2_decap_8`` for every 8-site slot. Builds B
and C leave the 8-site and 4-site plain fill out, so that every row gap of 4
sites or more is filled with decap cells.

Decap cells after routing
-------------------------

The Metal1 table of the deck (``run_drc.py --table=metal1``) found nothing
in the GDS of A or B, each in under 5 minutes. Its marker database holds
the six Metal1 categories (M1.a, M1.b, M1.e, M1.f, M1.g, M1.i) and no
item::

   Executing rule M1.b
   ...
   KLayout DRC Check Passed: No DRC violations detected in the layout.

Build B has 94,862 decap cells, every one placed after routing, so it is the
case in which the statement should have shown.

Cause
-----

With no marker there is no cause to read from one. Each way in which a decap
cell could break M1.b was tried instead.

- **The cell alone.** ``sg13g2_decap_4`` and ``sg13g2_decap_8``, each placed
  on its own in an empty layout, gave no marker. Their Metal1 fingers keep
  at least 0.13 um (``decap_4``) and 0.155 um (``decap_8``) from the left
  and right cell edges.
- **An abutment.** A test layout put each of the kit's 82 other cells on both
  sides of both decap cells, in all eight combinations of the left cell, the
  decap cell and the right cell unmirrored or mirrored in x, in rows of both
  orientations, and the decap cells next to each other. It gave no marker.
  Its closest space between a decap finger and the Metal1 of a neighbour is
  0.235 um, the same as in the block.
- **A wire of the router.** The router draws no Metal1 wire, since Metal2 is
  the lowest routing layer (``Total wire length on LAYER Metal1 = 0 um``).
  Its only Metal1 is the 0.29 x 0.21 um landing of each Via1 on a cell pin,
  146,375 of them in B. None touches a decap cell, and the closest stands
  0.26 um from decap Metal1.

In B and C, 1,748 spaces between decap fingers and other Metal1 are under
0.3 um. The smallest, 0.235 um against 0.18 um, lies where the pin of an
``sg13g2_and2_1`` faces the VSS finger of a ``sg13g2_decap_4``.

.. image:: r10-decap-m1b.png
   :width: 60%

*Metal1 and Via1 of build C at x = 1,525 um, y = 1,182 um, drawn from the
GDS. The pin of an* ``sg13g2_and2_1`` *(left, with its Via1 landing) and the
VSS finger of the* ``sg13g2_decap_4`` *beside it (right) stand 0.235 um
apart. The row is mirrored, so VSS runs along the top.*

To show that the deck finds such a fault, the test layout was written again
with a 0.10 um gap after every decap cell. The Metal1 table then gave 1,809
M1.b markers, all on the rails across the gaps::

   <category>'M1.b'</category>
   <cell>pairs</cell>
   <value>edge-pair: (132.7,313.52;132.7,313.96)|(132.6,313.96;132.6,313.52)</value>

Decap cells before routing
--------------------------

Release 1.1 places the decap cells before detailed routing, so that the
router sees their Metal1 as obstructions and no later placement can meet a
finished wire. ``flow/decap.tcl`` runs as the hook before detailed routing
and fills every row gap with the fill list, decap cells first. The fill step
after routing then places nothing (``Placed 0 filler instances``). The ECO
stage removes every spacer cell, decap cells included, and fills the rows
again with the same list after its own routing. Of the 94,863 decap cells in
the final DEF of C, 94,778 stand where the router saw them, with the same
master, and 85 were placed by the ECO stage around its 17 new or resized
cells.

The router's passes were unchanged by the decap cells. Its violations fell
591, 93, 52, 27, 19, 0 in C as in the reference build of release 1.0. The
antenna repair after routing placed one diode in the filled rows, and the
placement check of the ECO stage passed.

Setup slack at the slow corner fell by 12 ps in B and C alike, so the change
comes with the decap cells and not with their placement before routing.

Decoupling capacitance
----------------------

``scripts/flow/decap_capacitance.py`` counts the decap cells of a DEF and
measures the capacitance between VDD and VSS of each decap master. It
simulates the kit's netlist of the cell with ngspice and the kit's models at
the typical corner (``mos_tt``, 1.2 V, 25 C), as a small-signal AC run at
1 MHz.

.. list-table::
   :header-rows: 1

   * - Cell
     - Gate area
     - Capacitance
     - Count in C
     - Total
   * - ``sg13g2_decap_4``
     - 1.42 um2
     - 17.92 fF
     - 7,837
     - 140.4 pF
   * - ``sg13g2_decap_8``
     - 2.84 um2
     - 35.47 fF
     - 87,026
     - 3,087.2 pF
   * - Total
     -
     -
     - 94,863
     - 3.228 nF

Both cells give 12.5 fF per um2 of gate area. The figure counts the gate
capacitance of the decap transistors alone. The n-well junctions, the supply
grid and the logic cells add to the real decoupling and are not counted.

Results
-------

Release 1.0 stands for its reference build through the ECO stage, whose
layout is that of runs r08 and r09.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - A
     - B
     - C
   * - Decap cells, of them placed after routing
     - 0
     - 9,051, all
     - 94,862, all
     - 94,863, 85
   * - Decoupling capacitance
     - 0
     - 0.195 nF
     - 3.228 nF
     - 3.228 nF
   * - Markers of the Metal1 rules
     - 0 (all rules, r08)
     - 0
     - 0
     - 0
   * - Markers of the deck without its extra rules
     - 0 (sign-off, r09)
     - not run
     - not run
     - 0 outside the SRAMs
   * - Closest space from decap Metal1, to a cell and to a Via1 landing
     -
     - not measured
     - 0.235 and 0.26 um
     - 0.235 and 0.26 um
   * - Router violations, route and ECO stages
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Setup slack, slow, route and ECO stages
     - +1.191 and +1.192 ns
     - +1.190 and +1.191 ns
     - +1.178 and +1.179 ns
     - +1.178 and +1.179 ns
   * - Hold slack, fast and slow, ECO stage
     - +0.068 and +0.178 ns
     - +0.068 and +0.178 ns
     - +0.069 and +0.180 ns
     - +0.069 and +0.180 ns
   * - Standard cells and area, ECO stage
     - 41,052, 706,117 um2
     - 41,052, 706,117 um2
     - 41,052, 706,117 um2
     - 41,051, 706,112 um2

The deck without its extra rules and without density ran on the GDS of C in
2,728 s with four parts of one thread each. It reported 5,632
``metal1_pin_Offgrid`` markers, every one inside the kit's SRAM macros, on
Metal1 pin shapes of the macros' own cells (``RM_IHPSG13_1P_BLDRV``, for
example) that lie 1 nm off the 5 nm grid. The run read the whole GDS,
macros included, where the sign-off command checks the kit's macros as
black boxes. No other rule gave a marker.

The settings of C were built again on commit dc33ce4, which adds the spare
cells, a lockup latch at every clock change and the scan_en tree by region,
next to a build of the same commit with plain fill. Both agree up to global
routing.

.. list-table::
   :header-rows: 1

   * - Figure, commit dc33ce4
     - Plain fill
     - Fill of C
   * - Decap cells, of them placed by the ECO stage
     - 0
     - 93,933, 25
   * - Decoupling capacitance
     - 0
     - 3.191 nF
   * - Markers of the Metal1 rules
     - not run
     - 0
   * - Router violations, route and ECO stages
     - 0 and 0
     - 0 and 0
   * - Setup slack, slow, route and ECO stages
     - +0.392 and +0.393 ns
     - +0.389 and +0.390 ns
   * - Hold slack, fast and slow, ECO stage
     - +0.064 and +0.144 ns
     - +0.067 and +0.145 ns

Outcome
-------

The kit's decap cells break no Metal1 rule in this flow, placed after
routing or before it, so the statement in the flow's settings is withdrawn.
The rows are filled before detailed routing as in C, with these settings in
the detailed routing group of ``flow/config.mk``::

   export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
   export FILL_CELLS           = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

The routing stage must also list ``flow/decap.tcl`` among its inputs, so that
an edit of the hook reruns it.

What was not run
----------------

- The sign-off command was not run on any of these layouts, so LVS, the
  supply drop and the sign-off timing with decap cells are unchecked.
- The kit's extra DRC rules were started on the GDS of C and stopped
  unfinished after 7 minutes. They are left out at a release of this size.
- The full deck was not run on A, B or the build of commit dc33ce4, only
  its Metal1 table.
- The fill before routing leaves no free site for antenna diodes. The repair
  placed one in C. A layout that needs many was not tried.
- The capacitance is at the typical corner only.

How to repeat
-------------

You build the block with ``make eco THREADS=4`` and run the Metal1 rules on
``eco/porlock.gds`` with the kit's ``run_drc.py --table=metal1
--density_thr=4``. The capacitance comes from ``python3
scripts/flow/decap_capacitance.py build/porlock/eco/porlock.def``, which
fails on a DEF without decap cells, on a DEF whose component count does not
match its header, and when ngspice or the kit's models are missing.
