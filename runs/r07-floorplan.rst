r07: floorplan of the 56% outline
=================================

The outline of RTL freeze gave 52.3% routed utilization in r05, because the
clock trees, repairs and ECO added 3.4% to the cell area where the freeze
rule allowed 20%. The core was therefore shrunk to hold the macros and r05's
routed cell area at 56.3%: 2,129.76 x 1,421.28 um in place of 2,211.36 x
1,474.20 um. The same script places the macros from the LEF sizes, so the
rows moved with the core. This record covers the three flow runs that
decided the floorplan, from synthesis to the ECO stage with 8 threads, each
taking about 2.5 minutes, and a partial sign-off run on the result.

.. list-table::
   :header-rows: 1

   * - Area
     - r05 outline
     - r07 outline
   * - Band A
     - 402.70 um tall
     - 376.24 um tall
   * - Band B
     - 398.34 um tall
     - 371.88 um tall
   * - Linker channel
     - 592.00 um wide
     - 510.40 um wide
   * - Control corner
     - 632.16 um wide
     - 550.56 um wide
   * - Macros
     - 30.7% of the core
     - 33.1% of the core

The TopMetal1 strap offset moved from 19.2 to 9.12 um, so that a VSS and a
VDD strap again stand 38.4 um apart astride each eighth of the die width, and
the taps and the power sources of the sign-off configuration moved with them.
The placement density of 0.55 was kept, since the logic fills only about a
third of the area that the macros leave free.

Placement and global routing
----------------------------

.. image:: r07-placement.png
   :width: 100%

*Placement of the floorplan that was kept, drawn by ``make pictures`` at commit 76f8aeb, whose flow gives the same placement, global route and figures as run 1: the
cells fill bands A and B, the wrapper cells line each macro's pin edge, and
the linker channel between drb1/drb3 and the vote buffers holds fewer cells
than the bands.*

.. image:: r07-routing-congestion.png
   :width: 100%

*Routing congestion of the same layout's global route stage at commit 76f8aeb, drawn by ``make
congestion-picture``. The picture session routes the placed DEF again with
OpenROAD's own global router and the flow's layers and reserves, because a
DEF carries no routes, and shows usage summed over Metal2 to TopMetal1. That
router ended with no overflow on this placement. The macros show as full
because Metal1 to Metal4 are blocked over them. Usage is highest at the mouth
of the linker channel and along the east half of the drb pair, where the read
data of all four drb macros meet.*

After the last repair the global router reported 33 gcell edges over their
adjusted capacity by 39 tracks, each with free tracks left, and the stage
summary gave::

   overflow               15 tracks on 12 gcell edges

Every such edge lies over the reserve that ``flow/fastroute.tcl`` keeps for
the detailed router, and none over the physical tracks. The edges lie on
Metal2 in the 9.6 um gap between the two drb columns (x = 605 to 626 um),
where the read data of drb0 and drb1 cross the pair to the read multiplexer
below drb3, and at the south-east corner of drb3, at the mouth of the linker
channel.

The second run widened the gap between the drb columns to 19.2 um to give
those nets more vertical tracks. It made things worse: the wider gap drew
more nets across the pair, and overflow rose to 26 tracks on 23 edges, all on
Metal2 and Metal4 in and at the ends of the gap. The gap went back to 9.6 um.
A trial of a region reserve of 0 in the gap, routed globally on its own,
raised the edges over the reserve from 17 to 59, so the region adjustment is
not used either.

The third run, on the floorplan of the first, routed in detail with 0
violations and 0 antenna violations in 23 s, so the remaining global-route
overflow over the reserve was accepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (gap 9.6 um)
     - Run 2 (gap 19.2 um)
     - Run 3 (gap 9.6 um, to the ECO)
   * - Cell area after global routing
     - 705,939 um2
     - 711,609 um2
     - 705,939 um2
   * - Utilization after global routing
     - 56.4%
     - 56.6%
     - 56.4%
   * - Setup WNS, slow, global routes
     - +1.261 ns
     - +1.177 ns
     - +1.261 ns
   * - Overflow
     - 15 tracks on 12 edges
     - 26 tracks on 23 edges
     - 15 tracks on 12 edges
   * - Router and antenna violations
     - not run
     - not run
     - 0 and 0
   * - Cell area after the ECO
     - not run
     - not run
     - 706,117 um2, 56.4%
   * - Setup and hold WNS after the ECO, flow's timer
     - not run
     - not run
     - +1.192 ns and +0.068 ns

The ECO stage found no pin over its slew, capacitance or fanout limit on
the extracted wires, buffered the ports that repairs had left driving logic,
and routed 32 nets again::

   eco: extracted, before repair: 0 slew, 0 capacitance, 0 fanout
   eco: 17 new or resized cells
   eco: 32 nets to route again
   eco: extracted, after repair: 0 slew, 0 capacitance, 0 fanout

Partial sign-off
----------------

``signoff run --only`` with slack, clocks, electrical, sdc, constrained,
exceptions, crossings, placement, macros, grid, routing, antenna, power, ir,
goals, size and structure ran on the layout of run 3, with the capture
constraints of commit 3159539 that time scan_en, and took 13 minutes. Every check
passed except goals, which reads two figures from the bench that a run
without the bench does not measure. The die area goal passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07 partial
   * - Setup slack, func slow
     - +0.890 ns
     - +0.705 ns
   * - Hold slack, worst
     - +0.071 ns
     - +0.047 ns (shift and capture, fast)
   * - Static IR drop, worst rail
     - 0.23%
     - 0.28% (3.35 mV)
   * - Power, workload
     - 40.8 mW
     - 41.1 mW
   * - Die area
     - 3,340,318 um2
     - 3,104,398 um2

Not run here: DRC, LVS, equivalence, the bench, coverage, mutants and the
record. The full sign-off of this layout is run r08.
