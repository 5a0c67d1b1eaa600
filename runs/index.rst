Porlock-SLD runs
================

Every run of the flow that decided something is listed here, with the
commit it ran on. Setup slack is at the slow corner and hold slack at the
fast corner, with 5% OCV derates and the clock uncertainty of the
constraints, by ideal clocks before the clock tree and propagated clocks
after it. Overflow is that of global routing, and DRC counts the router's
violations. Area is the standard-cell area without macros and fill.
Utilization counts standard cells and macros over the core, which was the
trial core of 2,100 x 1,402 um up to r04, the outline first fixed at RTL
freeze, 2,211.36 x 1,474.20 um, in r05 and r06, and the outline fixed again
from the routed cell area, 2,129.76 x 1,421.28 um, from r07 on.
``signoff.csv`` holds the figures that ``signoff run --record`` wrote in the
last recording run of each configuration, ``porlock`` for release 1.1 (run
r11), ``porlock-eco`` for the metal-only release 1.2 (run r16),
``porlock-135`` for the 135 MHz grade (run r23) and ``porlock-2`` for
release 2.0 (run r28), and ``porlock-12`` for release 1.2's own layout with
the handshake mends (run r31), against which the record check compares
later runs. Release
2.0's layouts have a core of 2,120.64 x 1,413.72 um, except the trial of run
r27.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - `r01 <r01-synthesis.rst>`_
     - d1d2847
     - Synthesis, NUM_CANDIDATES 8, 10, 12
     - -0.91, -1.16, -1.00 (estimate)
     - -204, -142, -76
     - not run
     - not run
     - not run
     - 505,601, 551,554, 580,499
     - not run
   * - `r02 <r02-placement.rst>`_
     - f15188a
     - Detailed placement, scan stitched
     - +0.81 (clk group +0.95)
     - 0
     - +0.49
     - not run
     - not run
     - 679,397
     - 57.1%
   * - `r03 <r03-route.rst>`_
     - 5a4cd2f
     - Detailed routing and GDS, macro clocks 0.73 to 0.88 ns ahead
     - +1.194 (clk group +1.39)
     - 0
     - +0.095
     - 24 tracks on 18 edges, over the reserve only
     - 0
     - 710,869
     - 58.1%
   * - `r04 <r04-signoff.rst>`_
     - 305e04a
     - Sign-off, FAIL on slack, electrical, crossings, mutants, record
     - +0.852 (extracted)
     - 0
     - -0.765 (capture mode)
     - 17 tracks on 14 edges
     - 0
     - 701,471
     - 57.8%
   * - `r05 <r05-signoff.rst>`_
     - 32a92ca
     - Sign-off from a clean checkout, PASS, frozen outline
     - +0.890 (extracted)
     - 0
     - +0.071 (shift and capture)
     - 5 tracks on 5 edges, over the reserve only
     - 0
     - 702,862
     - 52.3%
   * - `r06 <r06-signoff.rst>`_
     - fac1584
     - Sign-off from a clean checkout, PASS with the record compared, capture patterns included
     - +0.890 (extracted)
     - 0
     - +0.071 (shift and capture)
     - 5 tracks on 5 edges, over the reserve only
     - 0
     - 702,862
     - 52.3%
   * - `r07 <r07-floorplan.rst>`_
     - 696dc59
     - ECO stage on the 56% outline, and a partial sign-off
     - +1.192 (flow), +0.705 (partial sign-off)
     - 0
     - +0.068 (flow), +0.047 (partial sign-off)
     - 15 tracks on 12 edges, over the reserve only
     - 0
     - 706,117
     - 56.4%
   * - `r08 <r08-signoff.rst>`_
     - 76f8aeb
     - Sign-off from a clean checkout on the 56% outline, PASS, record written
     - +0.705 (extracted)
     - 0
     - +0.047 (shift and capture)
     - 15 tracks on 12 edges, over the reserve only
     - 0
     - 706,117
     - 56.4%
   * - `r09 <r09-release.rst>`_
     - 5bd69d4
     - Release 1.0: sign-off with the release bars from a clean checkout, PASS with the record compared, then the hand-off views
     - +0.705 (extracted)
     - 0
     - +0.047 (shift and capture)
     - 15 tracks on 12 edges, over the reserve only
     - 0
     - 706,117
     - 56.4%
   * - `r10 <r10-decap.rst>`_
     - 3636cd9, dc33ce4
     - Decap cells against the kit's Metal1 rules, three ECO-stage builds and test layouts
     - +1.178 (flow, build C)
     - 0
     - +0.069 (flow, build C)
     - not recorded
     - 0
     - 706,112 (build C)
     - 56.4%
   * - `r11 <r11-record.rst>`_
     - 22bb875
     - Release 1.1 layout (spare cells, lockup latch, scan_en tree, decap cells), recorded figures written
     - +0.571 (extracted)
     - 0
     - +0.069 (shift and capture)
     - not recorded
     - 0
     - 716,576
     - 56.8%
   * - r12
     - 9e1042e
     - Release run of 1.1 on a machine that was replaced before its reports were kept, repeated as r13
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - `r13 <r13-release.rst>`_
     - 53e3494, 9005537
     - Release 1.1: sign-off with the release bars from a clean checkout, PASS with the record compared, then the hand-off with the pattern set and its simulation
     - +0.571 (extracted)
     - 0
     - +0.069 (shift and capture)
     - 19 tracks on 15 edges
     - 0
     - 716,576
     - 56.8%
   * - `r14 <r14-eco.rst>`_
     - 8b55b85, 2821531
     - Release 1.2 ECO on the 1.1 database: spare cells, routes around held wires, partial sign-off
     - +0.372 (stage report)
     - 0
     - +0.066
     - not recorded
     - 0
     - 716,576
     - 56.8%
   * - `r15 <r15-drc.rst>`_
     - 53e3494, 1a0d668
     - Full-deck DRC, extra rules included, of the 1.1 and the 1.2 GDS
     - not run
     - not run
     - not run
     - not run
     - 0 markers in 862 rules, both
     - not run
     - not run
   * - `r16 <r16-release.rst>`_
     - 1a0d668, 77d21af
     - Release 1.2: sign-off of 1.1 from a clean checkout, record, sign-off of 1.2 with the release bars, hand-off with the tester program and its simulation
     - +0.547 (extracted)
     - 0
     - +0.066 (shift and capture)
     - not recorded
     - 0
     - 716,576
     - 56.8%
   * - `r17 <r17-release.rst>`_
     - b443726
     - Release run of 1.1 and 1.2 from one clean checkout: make signoff with the release bars, both configurations SIGNOFF PASS, then make handoff
     - +0.547 (extracted)
     - 0
     - +0.066 (shift and capture)
     - not recorded
     - 0
     - 716,576
     - 56.8%
   * - `r18 <r18-release.rst>`_
     - 5a117c4
     - Release run of r17 repeated with the commits after it: both configurations SIGNOFF PASS with the release bars, targets 6 of 6 with the changed scan_enable count, make handoff, same figures as r17
     - +0.547 (extracted)
     - 0
     - +0.066 (shift and capture)
     - not recorded
     - 0
     - 716,576
     - 56.8%
   * - `r19 <r19-grade-placement.rst>`_
     - c990a81
     - 135 MHz grade: first layout through the ECO stage, pins placed for its own netlist, worst paths by group, timing checks of sign-off
     - +0.301 (extracted)
     - 0
     - +0.011 (shift and capture)
     - 11 tracks on 8 edges
     - 0
     - 717,368
     - 56.8%
   * - `r20 <r20-grade-pins.rst>`_
     - c990a81 with the pin scripts of 49f64f4
     - 135 MHz grade on the pins of release 1.2, timing checks of sign-off
     - -0.122 (extracted)
     - -0.204
     - +0.064
     - 4 tracks on 4 edges
     - 0
     - 718,174
     - 56.8%
   * - `r21 <r21-grade-margin.rst>`_
     - c990a81 with the pins and setup margins of 49f64f4
     - 135 MHz grade, 0.15 ns setup margin in every repair and in the ECO after routing
     - +0.316 (extracted)
     - 0
     - +0.005 (shift and capture)
     - 3 tracks on 3 edges
     - 0
     - 714,993
     - 56.7%
   * - `r22 <r22-grade-test-hold.rst>`_
     - c990a81 with the flow of 49f64f4
     - 135 MHz grade, hold repair with the capture constraints in the ECO stage
     - +0.317 (extracted)
     - 0
     - +0.123
     - 3 tracks on 3 edges
     - 0
     - 720,578
     - 56.9%
   * - `r23 <r23-grade-spares.rst>`_
     - d820df4
     - 135 MHz grade with its spare plan, first whole sign-off: 30 checks pass, the record has no row yet; then SIGNOFF PASS with --record
     - +0.357 (extracted)
     - 0
     - +0.128
     - 34 tracks on 32 edges
     - 0
     - 721,059
     - 56.9%
   * - `r24 <r24-release.rst>`_
     - 015ada3
     - Release 1.3 from one clean checkout: make signoff with the release bars, 1.1, 1.2 and the 135 MHz grade SIGNOFF PASS, netlist simulations, targets, spare access and drop-in of the grade, then make handoff of 1.2 and the grade
     - +0.357 (grade, extracted)
     - 0
     - +0.128 (grade)
     - 34 tracks on 32 edges (grade)
     - 0
     - 721,059 (grade)
     - 56.9% (grade)
   * - `r25 <r25-release.rst>`_
     - ad5635c
     - r24 repeated from a clean checkout on a replaced machine, with the same figures; the full DRC deck (862 rules) and the strict antenna check on the grade's GDS, 0 markers each
     - +0.357 (grade, extracted)
     - 0
     - +0.128 (grade)
     - 34 tracks on 32 edges (grade)
     - 0
     - 721,059 (grade)
     - 56.9% (grade)
   * - `r26 <r26-breakdown.rst>`_
     - cdbcaf6
     - Power breakdown of the release 1.2 layout by group and unit (41.68 mW, 61.7% in flops), and the load duty of each register bank in the workload run
     - as r24 (1.2)
     - as r24
     - as r24
     - as r24
     - as r24
     - as r24
     - as r24
   * - `r27 <r27-release2-layout.rst>`_
     - 11af754
     - Release 2.0: trial core (18.52 mW), outline fixed at 2,120.64 x 1,413.72 um, slew and macro clock lead closed
     - +0.718 (placement), +1.138 (first layout, extracted)
     - 0
     - +0.123 (first layout)
     - 25 tracks on 23 edges
     - 0
     - 685,508
     - 56.3%
   * - `r28 <r28-release2-record.rst>`_
     - 11af754
     - Release 2.0 sign-off with the record, without the release bars: SIGNOFF PASS, 18.45 mW
     - +0.265 (extracted)
     - 0
     - +0.100
     - 25 tracks on 23 edges
     - 0
     - 685,510
     - 56.3%
   * - `r29 <r29-release12-layout.rst>`_
     - e24ac57
     - Release 1.2 laid out anew on the 1.1 outline and pins, before its mends: placement checks, the whole flow to GDS, sign-off slack and electrical PASS, netlist runs 4 of 4, targets 6 of 6, drop-in of the grade 11 of 11
     - +0.981 (placement), +0.459 (extracted)
     - 0
     - +0.125
     - 20 tracks on 20 edges
     - 0
     - 722,146
     - 56.9%
   * - `r30 <r30-release.rst>`_
     - 499dec4
     - Release run of 1.1, 1.2 (metal-only), the grade and 2.0 with the release bars on a clean clone: SIGNOFF PASS on all four, own checks and hand-off PASS, before the handshake mends
     - +0.265 (2.0, extracted)
     - 0
     - +0.100
     - 25 tracks on 23 edges
     - 0
     - 685,510
     - 56.3%
   * - `r31 <r31-mended-layouts.rst>`_
     - 87e9485
     - The mended 1.2, grade and 2.0 laid out from one clean clone; own checks PASS but utilization of 1.2 and the grade (57.34%, 57.27%); release 1.2 SIGNOFF PASS with the record, grade and 2.0 not signed off
     - +1.261 (1.2, extracted)
     - 0
     - +0.108
     - 3 tracks on 3 edges (1.2)
     - 0
     - 734,101
     - 57.3%
   * - `r32 <r32-release2-mended.rst>`_
     - 87e9485
     - Release 2.0 with the handshake mends, whole sign-off: SIGNOFF FAIL on electrical (2 macro data pins over slew) and clocks (3 clock pins over 150 ps at typical), 27 checks passed
     - +1.406 (flow)
     - 0
     - +0.123 (flow)
     - 14 tracks on 12 edges
     - 0
     - 694,104
     - 56.6%
   * - `r33 <r33-wire-model.rst>`_
     - af12287 (flow trials), 84a507b
     - Cause of r32's slew misses (vias at a tenth of the LEF's resistance in the flow's extraction); the later layouts laid out with the LEF's cut resistance, macro input buffers and a clock leaf split in the ECO, to the ECO stage
     - +1.342 (2.0, flow)
     - 0
     - +0.101 (2.0, flow)
     - 257 tracks on 254 edges over the reserve (2.0)
     - 0
     - 700,886 (2.0)
     - 56.8% (2.0), 57.4% (1.2), 57.3% (grade)
   * - `r34 <r34-mended-signoff.rst>`_
     - 21917f7, 4c5d678
     - Whole sign-off of the four configurations from one clean clone: SIGNOFF PASS on 1.1, 1.2, the grade and (after the clock leaf copy was renamed) 2.0; own checks PASS but utilization of 1.2 and the grade (57.36%, 57.33%); hand-off of the three mended configurations
     - +1.187 (2.0, sign-off)
     - 0
     - +0.079 (2.0, sign-off)
     - 257 tracks on 254 edges over the reserve (2.0)
     - 0
     - 700,886 (2.0)
     - 56.8% (2.0), 57.4% (1.2), 57.3% (grade)
