r31: the mended configurations laid out, and release 1.2 signed off
=====================================================================

Five handshake faults were mended in the RTL of release 1.2 (the patch
06-handshakes, which the grade reads too) and of release 2.0, and the bench
of release 1.2 got a test of each (the patch 07-bench). Release 1.2 takes
its own layout from this run on. The run laid out the three mended
configurations from one clean clone of commit 87e9485, with the project
documents beside it and an empty build folder, on four threads each:

.. code-block:: text

   make place THREADS=4
   make release12-eco THREADS=4      # beside release2-eco
   make release2-eco THREADS=4
   make grade-eco THREADS=4

It then ran, in the same clone, the project's own checks that ``make
signoff`` runs on each (netlist runs, targets, spare access, drop-in and the
clock gate test), and one whole sign-off, of release 1.2 with the record:
``signoff run signoff/porlock_12.toml -j 8 --record``. The grade and
release 2.0 were not signed off in this run.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 135 MHz grade
     - Release 2.0
   * - Cells after synthesis (before the mends)
     - 34,865 (33,972)
     - 34,637 (34,068)
     - 28,700 (28,186)
   * - Global route overflow over the reserve
     - 3 tracks on 3 edges
     - 52 on 45
     - 14 on 12
   * - Router and antenna violations after the ECO stage
     - 0, 0
     - 0, 0
     - 0, 0
   * - Flow setup / hold after the ECO stage (ns)
     - +1.079 / +0.112
     - +0.241 / +0.123 (7.407 ns)
     - +1.406 / +0.123
   * - Cell area, utilization
     - 734,101 um2, 57.34%
     - 731,994 um2, 57.27%
     - 694,104 um2, 56.56%
   * - Hold buffers
     - 0.93%
     - 0.68%
     - 1.81%
   * - Macro clock lead, slow corner (ns)
     - 0.642 to 0.868
     - 0.609 to 0.947
     - 0.634 to 0.941
   * - Scan
     - 8 chains of 757 and 758 flops, scan_en to 6,061 of 6,061 flops
     - the same
     - the same
   * - Netlist runs
     - 4 of 4, MBIST 13,343 cycles at 8.51 ns
     - 4 of 4 at 7.407 ns
     - 4 of 4
   * - Target check
     - 5 of 6: utilization failed
     - 5 of 6: utilization failed
     - 6 of 6
   * - Spare access
     - 0 of 1,590 pins without access
     - 0 of 1,590
     - 0 of 1,590
   * - Drop-in of the grade against release 1.2
     -
     - 11 of 11
     -
   * - Clock gate test, fault runs
     -
     -
     - 127 of 127; 4 of 4, the two listed mutants MISS

The target check's utilization failed on release 1.2 and the grade::

   FAIL utilization: 57.34% (target 56.0 to 57.0% at one decimal; cells 734101 um2, macros 1001461 um2, core 3026985 um2)
   FAIL utilization: 57.27% (target 56.0 to 57.0% at one decimal; cells 731994 um2, macros 1001461 um2, core 3026985 um2)

Both keep the die, core, pins and taps of release 1.1, so that they stay
drop-ins for it. Release 1.2's own layout before the mends routed at 56.94%
(run r29), and the mends add 77 registers (a queued commit snapshot of 70
flops, the twelfth count bit in three places, and two rst_n synchronizers
of two flops) and about 12,000 um2 of cells with their buffers. Reaching 56%
would need a larger outline, which would end the drop-in, so the three
items stand in ``signoff/pending`` with these figures, keyed by
configuration (the placement of release 1.2 projects 57.1%, over the
floorplan check's 56 +/- 1%).

CI on the mended sources also failed release 2.0's floorplan check, which
flagged six cells at x = 1706.40 um against the 4.8 um halo of vb0 and vb1.
Their right edges meet the halo exactly at 1709.28 um; the check summed the
cell's width in micrometres and landed 0.2 fm inside. The check now compares
in DEF units, and its test places a cell abutting a halo, which failed
before the change.

Sign-off of release 1.2
-----------------------

``signoff run signoff/porlock_12.toml -j 8 --record`` ended with SIGNOFF
PASS after 2,894 s on the machine that also ran CI and the checks above::

   PASS  bench        17 of 17 items passed, 1405 s
   PASS  crossings    11 of 11 items passed, 1449 s
   PASS  slack        78 of 78 items passed, 1818 s
   PASS  drc          3 of 3 items passed, 2396 s
   PASS  gatesim      24 of 24 items passed, 2698 s
   PASS  mutants      2 of 2 items passed, 2804 s
   PASS  ir           2 of 2 items passed, 2894 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS porlock-12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, own layout, mended (r31)
     - Release 1.2, metal-only, before the mends (r30)
   * - Setup slack, slow corner, func and mbist
     - +1.261 ns
     - +0.547 ns
   * - Hold slack, fast corner, every mode
     - +0.108 ns
     - +0.066 ns
   * - Power, workload run
     - 41.31 mW
     - 41.68 mW
   * - Static IR drop, worst rail
     - 0.254%
     - 0.294%
   * - Cell area
     - 734,101 um2
     - 716,580 um2

The mutants check keeps the two survivors of the metal-only 1.2 (the
round_robin clear value and the idle clock term of drb0's macro gate),
which the proofs listed in ``tb/README.rst`` cover: the macro clock proof
ran on the mended sources in CI, and the round_robin induction, which
reads only linker files that the mends leave unchanged, ran at commit
8921987. Its row in
``runs/signoff.csv`` is the first of porlock-12, which later runs are
compared with.

Not run
-------

- The whole sign-off of the grade and of release 2.0 on the mended RTL.
- The hand-off and tester programs of the mended configurations.
- The release run (``make signoff`` with ``--release`` and ``make
  handoff``) of the current sources.
