r25: release run of r24 repeated on a new machine, with the grade's full DRC and strict antenna check
=====================================================================================================

This run repeated the two commands of r24 on a clean clone of commit
ad5635c, with the project documents beside it and an empty build folder, on
a replaced machine (15 cores, 47 GB):

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release      exit 0, 8,230 s
   make handoff THREADS=8                             exit 0, 1,971 s

While ``make signoff`` ran, two checks ran side by side in the same clone on
the grade's final GDS (``build/porlock-135/eco/porlock.gds``):

.. code-block:: text

   make antenna-strict ANTENNA_GDS=build/porlock-135/eco/porlock.gds ANTENNA_THREADS=3
   signoff run signoff/porlock_135.toml --only drc -j 4 --out <own folder>

Results
-------

.. list-table::
   :header-rows: 1

   * - Step (ad5635c)
     - Result
   * - Release 1.1, ``--release``
     - SIGNOFF PASS, 30 checks, record 20 of 20
   * - Release 1.2, ``--release``
     - SIGNOFF PASS, 31 checks, record 20 of 20
   * - 135 MHz grade, ``--release``
     - SIGNOFF PASS, 31 checks, record 20 of 20, goals 10 of 10;
       setup +0.357 ns at 7.407 ns, hold +0.128 ns, 47.383 mW, 34,068 cells
   * - Netlist simulations, 1.2 and grade
     - 4 of 4 each; MBIST at 8.51 ns and at 7.407 ns, 13,343 cycles
   * - Targets, 1.2 and grade
     - 6 of 6 each
   * - Spare access of the grade
     - 45 of 45 clusters, 0 of 1,590 pins without access
   * - Drop-in of the grade
     - 11 of 11
   * - Hand-off, tester program on the hand-off netlists
     - 1.2: 1,202 patterns, 0 mismatches; grade: 1,157 patterns, 0
       mismatches; the grade's 39 injected faults as listed (33 detected,
       6 undetectable)
   * - Strict antenna check, grade GDS
     - PASS, 0 markers in 31 rules, 1,440 s on 3 threads
   * - Full DRC deck without the release bars, grade GDS
     - PASS, 0 markers in 862 rules (the kit's extra rules included),
       3,271 s on 4 threads

From the full-deck run::

   PASS  drc          3 of 3 items passed, 3271 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
           note: density was not checked

The figures of all three configurations equal those of r24. The run times
are longer than in r24 because the two extra checks shared the cores.

What is not checked
-------------------

Density was not checked by the full-deck run, as in r15. The macros are the
kit's black boxes, checked at their pins and against their metal only.
