r21: setup margin in every repair of the 135 MHz grade
=======================================================

Run r20 put the grade on the pins of release 1.2 and missed setup by
0.122 ns at sign-off on the linker's vote path, where the flow's extraction
had given +0.017 ns. This run keeps 0.15 ns of setup in hand in every repair
(SETUP_SLACK_MARGIN) and repairs setup on the extracted wires in the ECO
stage after routing with the same margin (ECO_SETUP_MARGIN), which only the
grade sets. Everything else is as in r20.

The run used commit c990a81 with the pin scripts and the setup margins that
commit 49f64f4 holds, before its hold pass.

.. list-table::
   :header-rows: 1

   * - Group (setup slack, slow corner, ns)
     - Placement
     - Clock tree
     - Global route
     - Final (flow's extraction)
   * - Macro reads
     - -0.031
     - +0.638
     - +0.649
     - +0.693
   * - Macro inputs
     - +3.996
     - +3.094
     - +2.394
     - +2.827
   * - Linker
     - +0.263
     - +0.742
     - +0.616
     - +0.603
   * - Codebook way select
     - +1.289
     - +1.260
     - +1.252
     - +1.218
   * - Centroid and detector
     - +1.059
     - +1.193
     - +1.442
     - +1.368
   * - MBIST
     - +2.743
     - +2.670
     - +2.625
     - +2.578
   * - Output and control
     - +0.695
     - +0.819
     - +0.984
     - +0.879
   * - Crossings
     - +6.029
     - +6.030
     - +6.093
     - +6.098

Sign-off timing of the final database::

   PASS  slack        78 of 78 items passed
   PASS  clocks, electrical, sdc, constrained, exceptions
   figures: period_ns=7.407 setup_slack_ns=0.3163 hold_slack_ns=0.004894

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Setup, sign-off
     - -0.122 ns
     - +0.316 ns
   * - Setup, flow's extraction
     - +0.017 ns (-0.909 with test_mode)
     - +0.593 ns
   * - Hold, sign-off, func
     - +0.064 ns
     - +0.093 ns
   * - Hold, sign-off, shift and capture
     - +0.064 ns
     - +0.005 ns
   * - Cell area
     - 718,174 um2
     - 714,993 um2

The worst setup path is now ``u_linker.phase[2]`` to
``u_linker.u_commit.lookup_codeword[2]`` (+0.316 ns).

What is left
------------

Hold in shift and capture is +0.005 ns at the fast corner, from
``u_control.commit_acknowledge`` in clk to the first stage of the commit
synchronizer in pclk. The functional constraints cut hold between clk,
pclk and tck, so no repair of the flow sees this path, while the tester
clocks all three in phase and the test modes time it. Run r22 repairs it.
