r29: release 1.2 laid out anew
==============================

Release 1.2 takes more registers in its coming mends than spare cells can
hold, so it is no longer a metal-only ECO of the 1.1 database. This run took
the release 1.2 sources of ``make eco-source`` (the patches 02 to 05, before
the mends) through the whole flow with ``flow/release_12.mk`` on commit
e24ac57: ``make place``, then ``make release12-eco THREADS=4``. The outline,
grid and supply taps are those of release 1.1, every signal pin is fixed
where the 1.1 placement puts it, and the layout has the grade's setup
margins, test-mode hold repair and spare plan. Each flow stage took under a
minute on the machine, which was loaded by other runs.

Placement
---------

Synthesis gave 33,972 cells with 5,984 registers, as for the metal-only ECO's
reference. The placed design has 693,957 um2 of cells, 56.0% of the 1.1
core, with +0.981 ns of setup slack by ideal clocks (the 1.1 placement:
691,065 um2, +0.863 ns). The pin script placed the 188 signal pins from
``build/porlock/place/porlock.def`` and the spare script 45 clusters, 1.43%
of the cell area with their tie cells. These checks, which CI now runs on
every landing, passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan check with ``flow/release_12.mk`` and ``porlock_12.toml``
     - 7 of 7, 56.0% placed and 56.8% projected, 8 chains of 748 flops
   * - Equivalence of the placed netlist with the patched RTL
     - PASS, ``scan_en`` held at 0
   * - ``signoff run signoff/porlock_12.toml --early`` on the placed DEF
     - SIGNOFF PARTIAL, lock, exceptions, constrained (33 of 33) and sdc (44
       of 44) passed

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Cell area (um2)
     - Utilization
     - Other
   * - Clock tree
     - +0.700
     - +0.100
     - 708,124
     - 56.5%
     - macro lead 0.753 to 0.849 ns
   * - Global routing
     - +0.784
     - +0.103
     - 716,768
     - 56.8%
     - overflow 20 tracks on 20 gcell edges
   * - Detailed routing
     - +0.945
     - +0.038
     - 716,773
     - 56.8%
     - 0 router and 0 antenna violations
   * - ECO and GDS
     - +0.940
     - +0.128
     - 722,146
     - 56.9%
     - 0 router and 0 antenna violations, hold buffers 1.04%

The overflow lies in the linker channel beside the east ends of drb1 and
drb3 and along the pin edge of drb2 and drb3, one track over on each edge. The
ECO found one capacitance miss on the extracted wires and mended it with 16
cells. Its hold repair in the capture mode then added or resized 543 cells,
which took the hold buffers from 0.3% to 1.04% of the cell area and the
fast-corner hold of the flow from +0.038 to +0.128 ns.

The sign-off command on the final layout with ``--only slack,electrical -j
4`` passed slack (78 of 78) and electrical (37 of 37). The worst setup path
in func and mbist at the slow corner runs from ``u_linker.phase[2]`` to
``u_linker.drb_din_q[42]``. On the final netlist ``make
release12-netlist-sims`` passed 4 of 4: the scan shift through 8 chains in
1,816 shift clocks, MBIST at 8.51 ns in 13,343 cycles with fail map 000 and
with the stuck bit of ``cb1`` seen, the four-state reset run and the
capture run. The project's target check then passed 6 of 6 (utilization
56.94%, hold buffers 1.04%, 8 chains of 748 flops, the ``scan_en`` tree to
5,984 of 5,984 flops in 6 levels, macro lead 0.693 to 0.879 ns, MBIST), and
the spare access check found a via landing on every one of the 1,590 spare
pins. ``make drop-in`` rebuilt the 135 MHz grade and passed 11 of 11 items
against this layout and its abstract. Run by hand with the 1.1 placement as
the reference, the same script found the outline, the 188 signal pins and
the supply pins and straps of this layout equal to those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal-only 1.2 (r17)
     - Release 1.2 laid out anew
   * - Setup, func and mbist, slow corner
     - +0.547 ns
     - +0.459 ns
   * - Hold, fast corner
     - +0.066 ns
     - +0.125 ns
   * - Setup in shift, capture
     - +6.689, +2.348 ns
     - +5.296, +2.471 ns
   * - Recovery in the test modes
     - +2.986 ns
     - +3.254 ns
   * - Utilization
     - 56.76%
     - 56.94%
   * - Spare cells, pins without access
     - 360 cells, 4 known without access
     - 465 cells in 45 clusters, 0 of 1,590
   * - Masks changed against 1.1
     - 10 (Metal2 to TopMetal1, Via1 to TopVia1)
     - every mask

The flow's own setup slack after the ECO, +0.940 ns, lies 0.48 ns above the
sign-off's +0.459 ns, because the sign-off extracts the wires afresh and
times the slow corner with 12% more wire capacitance.

What was not run
----------------

The mends of release 1.2 were not in ``eco/`` yet, so this layout is that
of the RTL before them. The whole sign-off (DRC, LVS, power, IR drop,
crossings, gate-level runs, the grade's frozen items and the record) was
not run. ``runs/signoff.csv`` has no row for ``porlock-12``, so its record
check fails until one sign-off run has ``RELEASE12_SIGNOFF_ARGS=--record``,
as release 2.0's did in run r27. The hand-off and the tester program of
this layout were not made.
