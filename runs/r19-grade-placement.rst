r19: first layout of the 135 MHz grade
=======================================

This run took the release 1.2 sources through ``make grade-eco THREADS=8``
at commit c990a81, with clk at 7.407 ns and every other layout setting of
release 1.1. The flow placed the pins for the grade's own netlist. Then
``make grade-paths`` timed each stage's database by group, and ``signoff
run signoff/porlock_135.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
timed the final database. A trial of the same settings had run from the
working tree before the plan in the specification (section 135 MHz grade)
was written. Its final DEF is byte for byte that of this run, so the
sign-off figures below were read from the trial's build.

Worst paths by group
--------------------

Setup slack at the slow corner, from ``make grade-paths``. The placement
stage has ideal clocks, so its macro reads lack the macro clock lead.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Clock tree
     - Global route
     - Final (extracted)
   * - Macro reads
     - -0.032
     - +0.622
     - +0.760
     - +0.767
   * - Macro inputs
     - +3.374
     - +1.878
     - +2.995
     - +2.068
   * - Linker
     - +0.228
     - +0.565
     - +0.202
     - +0.353
   * - Codebook way select
     - +1.075
     - +1.435
     - +0.928
     - +1.285
   * - Centroid and detector
     - +0.760
     - +1.083
     - +1.379
     - +1.248
   * - MBIST
     - +2.787
     - +2.844
     - +2.840
     - +2.845
   * - Output and control
     - +0.619
     - +0.708
     - +0.871
     - +0.806
   * - Crossings
     - +5.553
     - +5.529
     - +5.681
     - +5.691

The two groups that fail on the release 1.2 layout at 7.407 ns pass here.
The linker's worst path at placement and after routing runs from
``u_control.line_pixels[5]`` to the round_robin registers, and the 1.2
path from ``s2_half`` to ``s3_current`` has +0.202 ns at global route. The
dot_tready path has +0.806 ns after routing, against -0.267 ns on the 1.2
layout. Synthesis for 7.407 ns gave 34,068 cells (release 1.2: 33,972).

Sign-off timing
---------------

::

   PASS  slack        78 of 78 items passed
   PASS  clocks       44 of 44 items passed
   PASS  electrical   37 of 37 items passed
   PASS  sdc          44 of 44 items passed
   figures: period_ns=7.407 setup_slack_ns=0.3013 hold_slack_ns=0.010829

The worst setup path is ``u_control.line_pixels[5]`` to
``u_linker.round_robin[113][0]`` (+0.301 ns). The worst hold is +0.011 ns
in shift and capture at the fast corner, from ``scan_in[1]`` to the first
flop of chain 1, ``u_linker.u_scorer.a_left[1]``. The flow does not repair
hold from the scan inputs, whose hold its constraints cut, so this margin
rests on the wire from the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 34,068
   * - Standard-cell area, final
     - 717,368 um2
   * - Utilization
     - 56.8%
   * - Setup, flow's extraction
     - +0.353 ns
   * - Setup, sign-off
     - +0.301 ns
   * - Hold, sign-off
     - +0.011 ns (shift and capture), +0.051 ns (func)
   * - Hold buffers
     - 2,243 um2, 0.3% of the cells
   * - Router and antenna violations
     - 0 and 0

What failed
-----------

The layout is not a drop-in for release 1.2. The project's drop-in check
(``make drop-in``) found 174 of the 188 signal pins of this DEF and its
abstract at other places than in the 1.2 layout. The pin placer keeps each
pin on its side and in its range, but places it for the grade's own
netlist. Run r20 takes the pins of release 1.2.

The spare cells are those of release 1.1's plan, not the grade's.
