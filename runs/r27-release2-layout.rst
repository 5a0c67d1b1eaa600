r27: first layouts of release 2.0 and their closure
===================================================

These runs laid out the frozen release 2.0 RTL (commit 11af754 holds it and
the flow as they stood at the end) with ``make release2-eco THREADS=8``,
first on a trial core and then on the outline fixed from it, and judged each
layout with the sign-off command. Each flow stage took under a minute.

Trial core
----------

The trial core was the plan's estimate, 2,096.16 x 1,398.60 um. Synthesis
gave 28,143 cells against 33,972 for release 1.2 (503,247 um2 against
551,719 um2), with 100 clock gates, 76 of them new, and 3 multiplexers
against 79. The placed cell area was 642,042 um2 against 691,065 um2 for the
release 1.2 RTL on the same core, and the final cell area after the ECO
681,460 um2 (57.4% of the trial core). The outline was fixed from that
figure (specification, Release 2.0, Outline).

The power check on the trial layout gave 18.52 mW, against 41.68 mW for
release 1.2 (run r26):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (mW)
     - Release 2.0 trial (mW)
   * - Clock
     - 10.60
     - 5.03
   * - Sequential
     - 25.71
     - 9.19
   * - Combinational
     - 3.46
     - 2.40
   * - Macros
     - 1.90
     - 1.90
   * - Leakage
     - 0.08
     - 0.08
   * - Total
     - 41.68
     - 18.52

By unit the linker fell from 10.45 to 1.85 mW, the dot output from 3.13 to
0.16 mW and the clock tree buffers from 10.49 to 4.76 mW, while the
detector (5.59 mW) and the pixel input, which are not gated, stayed as they
were.

First placement on the fixed outline
------------------------------------

On the core of 2,120.64 x 1,413.72 um the placed design has 54.9%
utilization (643,582 um2 of cells), and the floorplan check passes its 7
items, the pin sides, macro rows, supply taps and 8 chains of 748 flops among
them. The worst setup path of each group at the slow corner, by ideal clocks
(``make release2-paths``):

.. code-block:: text

   group                    slack  path
   macro reads              0.718  cb0.g_512x64.u_macro/A_DOUT[0] to cb0.dout[0]$_DFF_P_/D
   macro inputs             3.089  u_control.access_release$_DFF_P_/Q to drb0.g_256x48.u_macro/A_MEN
   linker                   1.009  u_linker.u_window.g_commit_entry[1].entry[29]$_DFF_P_/Q to u_linker.u_vote.rec_data[11]$_DFF_P_/D
   codebook way select      1.980  cb0.dout[20]$_DFF_P_/Q to u_codebook.u_loader.loader_din[54]$_DFFE_PP_/D
   centroid                 1.624  u_detector.u_window.window[96]$_DFFE_PP_/Q to u_detector.u_peak.peak_column[8]$_DFFE_PP_/D
   MBIST                    3.004  u_control.core_release$_DFF_P_/Q to cb0.bist_fail$_DFFE_PP0P_/RESET_B
   output and control       1.271  pix_tvalid to u_pixel_in.frame_height[1]$_DFFE_PP_/D
   ports                    2.380  u_dot_out.dot_tdata[37]$_DFF_PP0_/Q to dot_tdata[37]

No enable of a new gate is among them. The flow's constraints start no path
at test_mode, so the flow's worst slack is that of a real path: +0.718 ns at
placement, of the same sign as sign-off's slack on every layout below.

Closure
-------

The first layout on the fixed outline was signed off without the release
bars. 28 checks passed, slack among them (setup +1.138 ns, hold +0.123 ns,
every clock gating check met), with 18.45 mW and 56.3% utilization. Two
checks failed, and one own target:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
     - Before
     - After
   * - electrical: slew at ``drb2`` A_DIN[35] at the fast corner, in all
       four modes
     - The macro data inputs allow 0.38 ns at the fast corner and 0.595 ns
       at the slow one. The ECO repairs slew to 20% under the slow limit
       (0.476 ns), and a wire's slew at the fast corner is about 85% of its
       slow one
     - ECO_MARGIN of 30% for release 2.0
     - 0.384 ns, 33 of 37 items
     - 37 of 37 items
   * - Macro clock lead (own target, 0.6 to 1.0 ns at the slow corner)
     - The gated branches deepen the clk tree (register insertion 2.05 ns
       against 1.86 ns). The macro clock script ran out of its six rounds
       with a gate just moved up the tree (``lb2``'s in the last round),
       and the macros led by up to 1.17 ns after the tree
     - MACRO_CLOCK_ROUNDS of 12 for release 2.0 (6, as before, for the
       other configurations)
     - 0.734 to 1.216 ns
     - 0.778 to 0.922 ns
   * - record
     - release 2.0 had no row in ``runs/signoff.csv``
     - a run with ``--record``
     - no row
     - see the record run

The layout after both fixes: 685,508 um2 of cells (56.27%), hold buffers
2.28% of the cell area, no router violation, and the flow's setup slack
+0.826 ns after the ECO. On its final netlist the own scripts passed:
scan shift through 8 chains (1,816 shift clocks), MBIST at 8.51 ns in
13,343 cycles with fail map 000, the four-state reset run, and the capture
run with the macro patterns and the 76 new gates held open in the
observation run (4 of 4); the targets gave 6 of 6 and the spare access check
0 of 1,590 pins without access.

What was not run
----------------

The tester program of release 2.0 (``make handoff``) and its coverage by
fault class were not made in this run. The scan-enable target counts the
5,984 flops on the tree; the 76 gate SCE pins are timed by the flow's
scan-enable report in capture but not counted by the target.
