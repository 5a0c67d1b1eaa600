r34: the mended releases signed off from one clean checkout
=============================================================

This run built every configuration from one clean clone of commit 21917f7
(the handshake mends, the faster 1.2 bench with the trst_status and
reset_start tests, and the wire model of run r33), with the project
documents beside it and an empty build folder, and ran:

.. code-block:: text

   make signoff THREADS=8 RELEASE12_SIGNOFF_ARGS=--record \
     GRADE_SIGNOFF_ARGS=--record RELEASE2_SIGNOFF_ARGS=--record

Releases 1.1, 1.2 and the 135 MHz grade passed. Release 2.0's sign-off then
stopped its power and IR checks with a flattening error, and its parasitics
check found one net without parasitics:

.. code-block:: text

   ERROR power  ... final.v:120068: ERROR: Cannot add cell `\clknet_leaf_37_clk_split'
                because a signal with the same name was already created ...
   FAIL  parasitics  slow_1p08V_125C: 1 of 38475 loaded nets have no or partial
                parasitics (unrouted or open?): clknet_leaf_37_clk_split
   FAIL  electrical  pending/slew/*: nothing fails under the pending row
                porlock-2:electrical:slew/*: remove the row

The ECO's clock leaf split had given the copy of the leaf's buffer and its
net one name, which a Verilog netlist cannot hold. The net itself was
routed (96.8 um on the database). The slew items that failed in r32 passed.
The run was stopped there. Commit 4c5d678 names the copy
``clknet_leaf_37_clk_buffer`` and takes release 2.0's two slew rows out of
``signoff/pending``. The same clone was brought to 4c5d678, release 2.0's
ECO stage ran again, and the rest of ``make signoff`` ran step by step:

.. code-block:: text

   make release2-eco THREADS=8
   signoff run signoff/porlock_2.toml -j 6 --record
   make release12-netlist-sims release12-check-targets grade-netlist-sims \
     grade-check-targets drop-in release2-netlist-sims release2-check-targets \
     gate-test gate-test-fault THREADS=8      # one at a time, with spare-access on each DEF
   make handoff THREADS=8

The changed ECO script made the stages of release 1.2 and the grade run
again at 4c5d678. Their routed DEFs came out byte for byte as those that
were signed off (md5 779d69f9 and d3f4a8fe).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS porlock: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS porlock-12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS porlock-135: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS porlock-2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - 135 MHz grade
     - Release 2.0
   * - Verdict
     - SIGNOFF PASS, 30 checks, record 20 of 20
     - SIGNOFF PASS, 29 checks, goals 11 of 11, recorded
     - SIGNOFF PASS, 30 checks, goals 10 of 10, frozen 4 of 4, recorded
     - SIGNOFF PASS, 29 checks, goals 12 of 12, recorded
   * - Setup, slow corner with OCV
     - +0.571 ns
     - +1.375 ns
     - +0.193 ns at 7.407 ns
     - +1.187 ns
   * - Hold, fast corner
     - +0.069 ns
     - +0.116 ns
     - +0.078 ns
     - +0.079 ns
   * - Power, workload run
     - 41.61 mW
     - 41.32 mW
     - 47.37 mW
     - 18.92 mW (goal at most 22.39 mW)
   * - Static IR drop, VDD / VSS
     - 0.294% / 0.176%
     - 0.201% / 0.180%
     - 0.240% / 0.214%
     - 0.157% / 0.100%
   * - Cells after synthesis
     - 33,849
     - 34,865
     - 34,637
     - 28,700
   * - Mutants, coverage
     - pass
     - pass, 2 listed survivors
     - pass, 2 listed survivors
     - 27 of 30, 16 of 20; lines 98.76%, branches 94.89%

Every sign-off ran the whole 862-rule DRC deck with no marker; density was
not checked.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - 135 MHz grade
     - Release 2.0
   * - Netlist runs (scan shift, MBIST, four-state reset, capture)
     - 4 of 4, MBIST 13,343 cycles at 8.51 ns
     - 4 of 4, at 7.407 ns
     - 4 of 4
   * - Targets
     - 5 passed, utilization open (57.36%)
     - 5 passed, utilization open (57.33%)
     - 6 of 6, 56.78%
   * - Hold buffers
     - 0.97%
     - 1.03%
     - 2.05%
   * - Macro clock lead, slow corner
     - 0.658 to 0.902 ns
     - 0.768 to 0.942 ns
     - 0.665 to 0.936 ns
   * - Spare access
     - 0 of 1,590 pins without access
     - 0 of 1,590
     - 0 of 1,590
   * - Drop-in against release 1.2
     -
     - 11 of 11
     -
   * - Clock gate test
     -
     -
     - 127 of 127; fault runs 4 of 4, 2 mutants listed as misses

The utilization of 1.2 and the grade stays in ``signoff/pending`` with the
new figures.

Hand-off
--------

``make handoff THREADS=8`` ended with exit 0 after 1,024 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 135 MHz grade
     - Release 2.0
   * - Patterns (chain test, scan, macro steps)
     - 1,287 (2, 1,159, 126)
     - 1,291 (2, 1,163, 126)
     - 1,176 (2, 1,048, 126)
   * - Test time
     - 39.08 ms
     - 39.20 ms
     - 35.71 ms
   * - Program on the hand-off netlist
     - 7,261,499 bits, 0 mismatches
     - 7,283,952 bits, 0 mismatches
     - 6,634,320 bits, 0 mismatches
   * - Listed faults injected, each as listed
     - 39 (33 detected, 6 undetectable)
     - 39 (33, 6)
     - 45 (39, 6)
   * - Faults, not detected
     - 300,972, 9,693
     - 300,306, 9,502
     - 265,286, 8,358
   * - Test and fault coverage
     - 96.67%, 93.52%
     - 96.73%, 93.53%
     - 96.72%, 92.94%
   * - Timing models, largest difference from the flat block
     - 5.2 ps
     - 5.9 ps
     - 8.5 ps

Against the programs of r30, made before the mends, 1.2's coverage fell
from 97.02% and 93.78% (metal-only netlist) and the grade's from 96.83% and
93.65%, while 2.0's rose from 96.52% and 92.70%. The classes of the faults
that moved were not counted.

.. image:: r34-layout.png
   :alt: Layout of release 2.0 from run r34 (commit 4c5d678)

Not run: a release run with the release bars (``--release`` fails while
``signoff/pending`` holds the utilization rows), and the strict antenna check
on these GDS files.
