ECO scripts
===========

These scripts make the metal-only layout of release 1.2 from the final 1.1
database, which was the layout of release 1.2 at commit cec4e05 and earlier.
Release 1.2 is now laid out by the whole flow (``make release12-eco``, see
``flow/README.rst``), and since that layout the scripts are not part of the
build: neither ``make signoff``, ``make handoff`` nor CI runs them. Their
targets stay in the Makefile and run by hand. They map the change of the
patches in ``eco/`` up to ``05-formal.patch``, so you check out commit
cec4e05 to repeat that layout. With a later patch in ``eco/``, the patched
RTL holds logic that the ECO script does not map.

The RTL, model and testbench of release 1.2 are patches in ``eco/``, which
``make eco-source`` applies to a copy of the sources in
``build/porlock-eco/src`` (``scripts/flow/eco_design.py``). That copy is part
of the build, since release 1.2, the 135 MHz grade and release 2.0 start
from it. The ECO starts from the 1.1 database, which the 1.1 stages rebuild
unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-synth``
     - Synthesizes the patched RTL into ``build/porlock-eco/synth``. This
       netlist is the reference of equivalence for the ECO
   * - ``make metal-eco``
     - Runs the ECO on the final 1.1 database and writes the metal-only 1.2
       database, DEF, netlist, parasitics, chain list, GDS and reports into
       ``build/porlock-eco/layout``
   * - ``make eco-masks``
     - Compares the 1.1 GDS and the metal-only 1.2 GDS layer by layer
       (below)
   * - ``make eco-masks-test``
     - Shows that comparison failing on a copy of the 1.1 GDS with one moved
       cell, and passing on one with a Metal2 rectangle added

``signoff/porlock_eco.toml`` is the sign-off configuration of the metal-only
layout, with its ``[frozen]`` table against the 1.1 DEF, and
``python3 scripts/eco/test_eco.py`` runs the tests of ``check_eco.py`` and
``hold_wires.py`` described below.

The ECO
-------

``flow/metal_eco.tcl`` finds the nets that the change joins by query, from
registers and ports that the RTL names, and stops on any cell type that it
does not expect on the way. It maps the change onto spare cells, the nearest
free one of the right type first, and onto the tie cells of the spare
clusters and the tie-high cells of 1.1:

* eight spare flops hold the VOTE register, its snapshot in pclk, its pending
  copy and its applied value in clk, with their clock, reset and scan enable
  taken from leaf nets of the same tree with room for a load,
* the flag of the dot record takes the MIN_AGREE rule, built from the
  agreement terms of the 1.1 vote so that the latest term only selects,
* the read data, error and write enable of 0x030, and bit 1 of the ID,
  are added at the D inputs of the APB answer registers,
* bits 28 and 29 of the TAP data register capture IDCODE version 2.

The inputs of the old flag terms, which drive nothing any more, are tied low.
A net whose Liberty fanout limit is reached passes the load to a net of its
buffer tree, or to a spare inverter on a net of the other polarity. A new net
that spans more than 700 um gets a spare inverter pair at its middle. The new
flops join the chains beside flops of their own clock, so no lockup latch is
needed, and the script then moves one flop from the longest chain into each
chain that is short, choosing the assignment that adds the least shift wire.
Spares whose output pins the 1.1 wiring covers are listed with their reason
in ``flow/metal_eco_avoid.txt`` and left alone. APB ports whose input buffer
has no capacitance left for a load are listed in
``flow/metal_eco_repeat.txt``, and a spare inverter pair beside the buffer
then drives all their loads.

The detailed router moves routed neighbours out of the way of new wires, so
the changed nets are routed in a scratch layout in which every other net is
special wiring (``hold_wires.py hold``), which the router only avoids. A
patch of odd width becomes a wire one unit wider there, since special wires
have even widths. The routes of the changed nets are then spliced into the
edited layout (``hold_wires.py splice``), and ``flow/metal_eco_final.tcl``
counts the router's and the antenna violations of the whole result.

``check_eco.py`` compares the 1.1 and 1.2 DEF files. It fails on an added,
removed, resized or moved cell, a change of the supply grid or of the pins,
a net rerouted without a change of its pins, a changed net without wires,
a spare flop outside the chains and chains that differ by more than one
flop. It writes the spare cells used and left by cluster to
``spares.txt``. ``test_eco.py`` runs it, and the two modes of
``hold_wires.py``, on small layouts, including a moved cell, a resized cell,
a rerouted neighbour and uneven chains, each of which must fail.

Mask comparison
---------------

The metal-only layout of release 1.2 reuses every cell of 1.1, spare, decap
and fill cells included, in the same place and orientation, so the base
layers of the two GDS files must be identical and only metal and via masks
may change. ``compare_masks.py`` checks this on the
GDS files themselves and lists the masks that have to be made again.

The script reads both files and flattens the named top cell of each. Every
layer and datatype that is present in either file is compared by a geometric
XOR of the merged shapes. The XOR runs in KLayout's deep mode, one layer per
worker process, with four workers by default. Text labels are compared by
string and position, and a label counts as the layer that it is drawn on.

Each layer is classed by its GDS layer number, with the names taken from the
flow's layer properties (``platforms/ihp-sg13g2/sg13g2.lyp`` under
``$FLOW_HOME``, else the PDK's own ``sg13g2.lyp``):

.. list-table::
   :header-rows: 1

   * - Class
     - Layers
   * - Metal mask
     - Metal1 (8), Via1 (19), Metal2 (10), Via2 (29), Metal3 (30), Via3 (49),
       Metal4 (50), Via4 (66), Metal5 (67), TopVia1 (125), TopMetal1 (126),
       TopVia2 (133) and TopMetal2 (134), every datatype (drawing, pin,
       text, filler, nofill, res and the rest)
   * - Base layer
     - Every other layer, such as Activ, GatPoly, Cont, nSD, pSD, NWell,
       PWell, ThickGateOx, SalBlock, prBoundary and TEXT, and every layer
       number that the layer properties do not name

The placements directly under the top cell are compared as a list of master
name, position and orientation. A cell that is moved, added or removed is
reported even where the XOR cannot see it. A standard cell moved by one site
keeps the continuous NWell of its row, for example, so NWell shows no
difference. Placements of masters that draw on metal masks alone (the via
cells of the router) are counted and left to the XOR, because a metal ECO
adds and removes them.

The run fails (exit status 1) when any of these holds:

* a base layer has an XOR polygon or a text difference,
* a placement of a master that draws on a base layer differs,
* a file is missing or cannot be read, the top cell is missing in either
  file, or the database units differ,
* the layer properties cannot be read or do not name all 13 metal masks,
* a worker of the XOR stops without a result.

Running
~~~~~~~

You run it with the Python that holds the ``klayout`` module, from the top
of the repository::

   $PYTHON_EXE scripts/eco/compare_masks.py \
     build/porlock/eco/porlock.gds build/porlock-eco/layout/porlock.gds porlock

The arguments are the 1.1 layout, the 1.2 layout and the top cell.
``--layers`` names another layer properties file and ``--jobs`` sets the
number of worker processes. The script prints its steps, any instance
difference (up to 20 lines), the number of texts that differ and each
layer's XOR as it finishes. It then prints a table with one row for each
layer (XOR area in um2, XOR polygons, text differences and the bounding box
of the difference), the line ``changed masks:`` and a last line such as::

   masks: PASS base layers unchanged, 2 metal masks changed: Metal2, Via1
   masks: FAIL 1 base layer changed: unknown 200/0, 0 metal masks changed: none

A run of two 58 MB files takes 70 to 90 s at four workers, and the main
process peaks at about 1.3 GB. Reading the files, listing the placements
and comparing the texts take about 30 s, and the XOR 40 to 55 s. The first
XOR takes 20 to 28 s whatever the layer, because the shape store copies
both hierarchies then, so it runs alone before the workers fork and they
inherit the filled store. The other layers take 1 to 4 s each.

``move_cell.py`` writes a spoiled copy of a layout for testing the
comparison. By default it moves the first logic cell under the top by
0.48 um (one placement site) to the east. ``--master`` picks the master and
``--dx`` the distance. With ``--add-rect 10/0 X1 Y1 X2 Y2`` it adds a
rectangle in um on that layer instead, and it refuses a place that touches a
shape of the layer::

   $PYTHON_EXE scripts/eco/move_cell.py build/porlock/eco/porlock.gds moved.gds
   $PYTHON_EXE scripts/eco/move_cell.py build/porlock/eco/porlock.gds metal2.gds \
     --add-rect 10/0 0.5 0.5 0.7 1.5

Results on the release 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 GDS (``build/porlock/eco/porlock.gds``, 57.9 MB, 286 cells, 35
layers, 533,823 placements under the top cell) was compared against three
copies of itself at four workers:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Differences reported
     - Time
   * - Byte copy
     - PASS, 0 metal masks changed
     - None
     - 72 s
   * - ``sg13g2_inv_1`` instance ``_30640_`` moved from (1646.400, 721.980)
       by 0.48 um
     - FAIL
     - The moved instance. Base layers Activ (1.7835 um2), GatPoly
       (0.9953 um2), Cont (0.3552 um2) and pSD (0.6256 um2). Metal1
       drawing, pin and 8 labels. NWell and prBoundary show no difference.
     - 88 s
   * - One Metal2 rectangle (0.5, 0.5) to (0.7, 1.5) added to the top cell
     - PASS, 1 metal mask changed: Metal2
     - Metal2 drawing, 1 polygon of 0.2000 um2
     - 86 s

Shorter runs showed the other failures. A missing file, a truncated GDS, a
file that is not a layout, a wrong top cell name, a missing layer properties
file, a layer properties file that does not parse and one without the metal
masks each ended in ``masks: FAIL`` with exit status 1. A
rectangle on the unnamed layer 200/0 failed as a base layer. A via cell
placed in the top cell together with a changed Metal2 label passed with
Metal1, Metal2 and Via1 listed as changed.

Limits
~~~~~~

* Layer 235/4, which the PDK's SRAM macros carry and the layer properties do
  not name, is classed as a base layer. It takes part in the comparison like
  the others, so it must be unchanged, but its presence alone does not fail
  the run.
* The XOR works on merged areas. A shape drawn over existing shapes of the
  same layer changes no mask and is not reported, and shapes of zero area
  (paths of zero width) are not seen.
* Texts are compared by layer, string and position. Their size,
  orientation and font are not compared.
* The instance comparison covers the placements directly under the top cell.
  A changed master of the same name, or a change deeper in a macro, is found
  by the XOR alone. Instance names are printed where the GDS carries them
  but are not compared, so a renamed instance in the same place is not a
  difference.
* A removed and an added placement are reported as one move when they share
  an instance name, or when they are the only difference of their master.
  Every other placement difference is listed as ``only in old`` or
  ``only in new``.
* The comparison says nothing about design rules, connectivity or the fill
  of the new layout. The sign-off DRC and LVS runs cover those.
