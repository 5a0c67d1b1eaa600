r33: the cause of release 2.0's slew misses, and the via resistance of the later layouts
========================================================================================

Run r32 failed release 2.0's sign-off on the slew of two macro data pins and
of three collar clock pins, where the flow's ECO had reported no miss. This
run read those nets on r32's database and parasitics, found the cause, and
tried the fixes as flow runs of release 1.2, the grade and release 2.0 on
four threads each, from the layouts of r31 in a clone of commit af12287
with the flow files changed in place. The committed result is commit
84a507b with d0c0860. No sign-off ran in this record.

Cause
-----

The drb3 A_DIN[6] net is driven by a sg13g2_buf_16 at (679, 890) and goes
down past drb1 (pin at y = 838) to drb3's pin at y = 594, round both macros.
Sign-off's slow-corner extraction gives it 1,799 ohm and 0.332 pF, and the
pin 0.631 ns of slew. The flow's own extraction gave the same net 1,095 ohm:

.. code-block:: text

   flow    *D_NET *36409 0.287267    R total 1095.31
   signoff *D_NET *26357 0.290206    R total 1798.59

The platform's RC setting stores 2 ohm a via in the database (TopVia1 0.4,
TopVia2 0.22 ohm), a tenth of the technology LEF's 20 ohm (4 and 2.2 ohm),
and the flow's extraction reads the database. Sign-off's extraction sets the
cuts to the LEF's values. The ECO therefore repaired against wires with too
little resistance.

The three clock pins are on one leaf, clknet_leaf_37_clk, whose sg13g2_buf_16
at (597, 894) drives the collar registers of drb0 (y = 867 to 879) and of
drb2 (y = 546 to 562), across the macro pair. drb2's three registers see
196 ps at the slow corner and 157 ps at the typical one. The next register
clock pin reads 67 ps at the typical corner.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Taken
   * - The LEF's cut resistance in the ECO's extraction only
     - ECO saw 3 slew and 2 capacitance misses on 2.0 and left 2 (drb3
       A_DIN[6] 0.50 ns and A_DIN[2] 0.45 ns against 0.38 ns fast). The
       register trees timed 0.13 ns later than before (mean 1.669 to 1.796
       ns on 2.0), so the macro lead spread to 0.652 to 1.031 ns on 2.0 and
       0.644 to 1.019 ns on 1.2, over the 1.0 ns of the target check.
     - No
   * - No resize kept from timing-driven placement on 1.2 and the grade
       (GPL_KEEP_OVERFLOW = 0), against the utilization over 57%
     - The grade's placement kept no buffers, but the resize step then
       found 1,684 fanout, 527 slew and 520 capacitance misses and inserted
       4,166 buffers. Cell area 732,918 against 731,994 um2 before, setup
       +0.587 ns.
     - No
   * - The LEF's values also in the repair after CTS, the repair after
       global routing and the stage reports
     - Macro lead 0.664 to 0.959 ns on 2.0. One pin left:
       drb2 A_DIN[42] at 0.41 ns against 0.38 ns fast, which repair_design
       did not mend.
     - Yes
   * - A buffer beside each macro data input over 0.3 ns at the slow corner,
       and a split of each clock net with a CLK pin over 0.15 ns at the slow
       corner
     - The CLK pins of the macro clock gates, which sit high in the tree for
       the macro lead, were split too. The rerouted tree nets moved cb1's
       and lb0's clocks 0.09 to 0.14 ns earlier, for a lead of 1.038 ns on
       1.2.
     - No
   * - The same over the register clock pins that timing lists (all_registers)
     - These hold the macros' clock pins: ten macro clock nets split onto
       copies of their gates, a fanout of 9 on one tree net each of 1.2 and
       2.0, and a macro lead from 0.544 ns on 1.2.
     - No
   * - The same with macros and clock gates left out of the split
     - As below.
     - Yes

Result
------

Flow figures after the ECO, with flow/wires.mk on the three later layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 135 MHz grade
     - Release 2.0
   * - Macro inputs buffered by the ECO
     - 7
     - 8
     - 7
   * - Clock leaves split
     - 0
     - 0
     - 1 (clknet_leaf_37_clk)
   * - Slew, capacitance, fanout misses after the ECO
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Setup, slow / hold, fast (ns)
     - +1.417 / +0.129
     - +0.363 / +0.105
     - +1.342 / +0.101
   * - Macro lead, slow (ns)
     - 0.658 to 0.902
     - 0.768 to 0.942
     - 0.665 to 0.936
   * - Cell area, utilization
     - 734,943 um2, 57.4%
     - 733,849 um2, 57.3%
     - 700,886 um2, 56.8%
   * - Global route overflow over the reserve, after the last repair
     - 89 tracks on 89 edges (r31: 3 on 3)
     - 562 on 505 (r31: 52 on 45)
     - 257 on 254 (r31: 14 on 12)
   * - Router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Release 1.1 keeps the platform's values: its placement DEF rebuilt byte for
byte against r31's, and the three later layouts gave the same figures with
the switch in flow/wires.mk as with the change applied everywhere. The
hand-off's extraction had left the vias at 0.002 ohm, because it reads the
database without Liberty, and now takes the LEF's values too.

The global routes left more overflow over the reserve after the repair
that follows them than in r31, although the stage's own global route
ended with no edge short of its tracks on each layout and detailed routing
cleared every layout with no violation. The incremental route after the
repair started from an overflow of 1,702 on the grade (873 in r31). With
the vias at the LEF's resistance, the grade's repairs on the global routes
do more: 374 buffers in 334 nets for slew and capacitance against 294 in
248, 373 cells resized for setup (358 up) against none, and 73 hold
buffers against 31. Where these cells went was not mapped against the
congestion.

Not done here: sign-off of these layouts. The utilization of release 1.2
and the grade stays over the target check's 57.0%.
