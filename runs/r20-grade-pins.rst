r20: the 135 MHz grade on the pins of release 1.2
==================================================

Run r19 placed the grade's pins for its own netlist, so 174 of its 188
signal pins stood elsewhere than in release 1.2. This run places every
signal pin where the release 1.2 layout has it. ``flow/grade_pins.tcl``
reads the pins of the release 1.1 placement, whose PINS section is
character for character that of the final 1.2 DEF, and fixes each one before
the pin placer runs. ``flow/grade_pins_status.tcl`` gives them back the
status PLACED of the 1.2 DEF before global placement. Every other setting
is that of r19. The PINS section of this run's placed DEF is then equal to
that of the final 1.2 DEF.

The run used commit c990a81 with the pin scripts and settings that commit
49f64f4 holds, before its repair settings.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group (setup slack, slow corner, ns)
     - Placement
     - Clock tree
     - Global route
     - Final (flow's extraction)
   * - Macro reads
     - -0.032
     - +0.680
     - +0.749
     - +0.739
   * - Macro inputs
     - +2.854
     - +2.289
     - +2.852
     - +2.390
   * - Linker
     - +0.339
     - +0.730
     - -0.409
     - +0.017
   * - Codebook way select
     - +1.048
     - +1.443
     - +1.565
     - +1.064
   * - Centroid and detector
     - +0.915
     - +1.135
     - +1.388
     - +1.023
   * - MBIST
     - +2.610
     - +2.784
     - +2.746
     - +2.693
   * - Output and control
     - +0.733
     - +0.841
     - +0.534
     - +0.496
   * - Crossings
     - +5.350
     - +5.353
     - +5.702
     - +5.435

Sign-off timing of the final database (``--only corners,parasitics,slack``)::

   FAIL  slack        76 of 78 items passed
     fail setup/func/slow_1p08V_125C: -0.12158 ns (at least 0),
       u_linker.u_scorer.c_entry[0]$_DFFE_PP_/Q to u_linker.u_vote.rec_data[11]$_DFFE_PP_/D;
       3 of 13269 endpoints miss, by 0.2037 ns in all
   figures: period_ns=7.407 setup_slack_ns=-0.12158 hold_slack_ns=0.063808

Cause
-----

With the pins of release 1.2 the linker's vote path, from a candidate
entry of the scorer to the flag bit of the record, is the worst. The flow's
extraction gives it +0.017 ns and the sign-off -0.122 ns. Sign-off times the
slow corner with the extracted capacitance times 1.12, which the flow's
nominal extraction lacks, and no repair after routing looks at setup.

The flow's own report shows -0.909 ns, from ``test_mode`` to the
asynchronous resets of the tck domain. The flow's constraints leave
test_mode free with a quarter-period input delay so that placement sees the
shift paths, and bound every clk to tck path by one clk period. In every
sign-off mode test_mode is held by case analysis, so the path is not timed
there. It is left as it is, because the same constraints build release 1.1.

Fix, in run r21
---------------

Every repair keeps 0.15 ns of setup in hand (SETUP_SLACK_MARGIN), and the
ECO stage after routing repairs setup on the extracted wires with the same
margin (ECO_SETUP_MARGIN), which only the grade sets.
