r32: release 2.0 with the handshake mends, sign-off failed on slew
===================================================================

The whole sign-off of release 2.0's mended layout of run r31 (clean clone
of 87e9485) ran with ``signoff run signoff/porlock_2.toml -j 6 --record``
and ended with SIGNOFF FAIL after 3,302 s::

   FAIL  electrical   25 of 37 items passed, 2647 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst drb2.g_256x48.u_macro/A_DIN[43] 0.6835 ns (at most 0.5952), drb3.g_256x48.u_macro/A_DIN[6] 0.6394 ns (at most 0.5952)
           fail slew/func/fast_1p32V_m40C: 3 pins over; worst drb2.g_256x48.u_macro/A_DIN[43] 0.4877 ns (at most 0.38), drb3.g_256x48.u_macro/A_DIN[6] 0.4553 ns (at most 0.38)
   FAIL  clocks       40 of 44 items passed, 3054 s
           fail slew/func/typ_1p20V_25C: 156.76 ps (at most 150), drb2.idle_clocks[0]$_DFF_PP1_/CLK; 3 of 6064 pins over
   PASS  slack        78 of 78 items passed, 2648 s
   PASS  bench        17 of 17 items passed, 2963 s
   PASS  drc          3 of 3 items passed, 3302 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF FAIL porlock-2 (not signed off): 27 passed; failed: clocks, electrical

Every other check passed, the power goal among them. The same items fail
in every mode, since they are properties of the wires.

The two data pins are inputs of the dot-row buffers drb2 and drb3, whose
data inputs allow 0.595 ns of slew at the slow corner and 0.38 ns at the
fast one. Run r27 met the same kind of miss on the layout before the mends
(drb2 A_DIN[35] at 0.384 ns fast) by giving the ECO stage 30% of slew
margin. The paths into the two pins were not read in this session, so the
cause on the mended layout is not known yet. The clock pins are the
idle-clock flops of drb2's collar, 7 ps over the 150 ps bound at the
typical corner only.

The run's figures: setup slack +1.192 ns, hold slack +0.073 ns, 18.93 mW
(goal at most 22.39 mW), 28,700 synthesized cells, 694,100 um2 of cells.

Not done: the fix. The next step is to read the paths into drb2 A_DIN[43] and drb3
A_DIN[6] and the collar's clock leaves on this layout, and mend them in the
flow or by an ECO on the routed database. Both items stand in ``signoff/pending`` with these figures. The
figures of this run were not added to ``runs/signoff.csv``, because the
record check would compare later runs with a failed layout.
