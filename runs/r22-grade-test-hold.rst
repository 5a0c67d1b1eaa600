r22: hold repair in the capture mode of the 135 MHz grade
==========================================================

Run r21 left +0.005 ns of hold in shift and capture on a crossing into a
synchronizer, which the functional constraints of every repair cut. The ECO
stage now opens the routed database once more with the capture constraints
alone (``flow/eco_hold.tcl``), where clk, pclk and tck are in phase and
scan_en is free, so that the crossings and both the functional and the
shift paths are timed for hold. It repairs hold at the fast corner with a
margin of 0.1 ns (ECO_HOLD_SDC, ECO_HOLD_MARGIN, set by the grade alone),
places the new cells around the fixed rest and reroutes their nets. The
steps that both ECO passes share moved to ``flow/eco_steps.tcl``. The
layout up to the first ECO pass is that of r21.

The run used commit c990a81 with the flow scripts and settings that commit
49f64f4 holds, which are those of this run.

In the second pass the repair found 98 endpoints with hold violations and
inserted 634 hold buffers. The ECO stage's own lines::

   eco: 655 new or resized cells
   eco: 1106 nets to route again
   eco: capture hold, after repair: 0 slew, 0 capacitance, 0 fanout

Sign-off timing of the final database::

   PASS  slack        78 of 78 items passed
   PASS  clocks, electrical, sdc, constrained, exceptions
   figures: period_ns=7.407 setup_slack_ns=0.31651 hold_slack_ns=0.12304

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - Setup, sign-off
     - +0.316 ns
     - +0.317 ns
   * - Hold, sign-off, func and mbist
     - +0.093 ns
     - +0.123 ns
   * - Hold, sign-off, shift and capture
     - +0.005 ns
     - +0.123 ns
   * - Hold buffers
     - 1,499 um2, 0.2% of the cells
     - 7,063 um2, 1.0% of the cells
   * - Cell area
     - 714,993 um2
     - 720,578 um2
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0

The worst hold path in every mode is now a scan path inside a drb
wrapper, ``drb1.collar_addr[6]`` to the scan input of ``drb1.dout[27]``.
The spare cells are still those of release 1.1's plan. Run r23 adds the
grade's spare plan.
