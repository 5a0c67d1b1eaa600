r24: release run of 1.1, 1.2 and the 135 MHz grade
===================================================

This run made release 1.3 from commit 015ada3, which holds the grade's flow,
spare plan, checks, sign-off configuration, test and hand-off. It ran two
commands on a clean clone of that commit, with the project documents beside
it, an empty build folder and no change to the clone between them:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=8

``make signoff`` built releases 1.1 and 1.2 and the grade from the RTL and
ended with exit 0 after 5,602 s. ``make handoff`` wrote the views of release 1.2 and then those of the grade,
and ended with exit 0 after 1,263 s. After them,
``make drop-in-test`` and ``make spare-access-test`` ran in the same clone.
The commits after 015ada3 add tests of the checks, a step of CI that writes
the grade's design description before its bench runs, and documents. They
change neither the RTL, the patches, the flow, the constraints nor the
sign-off configurations.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step (015ada3)
     - Result
   * - Release 1.1, ``signoff/porlock.toml --release``
     - SIGNOFF PASS, 30 checks, record 20 of 20
   * - Release 1.2, ``signoff/porlock_eco.toml --release``
     - SIGNOFF PASS, 31 checks, record 20 of 20, goals 7 of 7, frozen 8 of 8
   * - 135 MHz grade, ``signoff/porlock_135.toml --release``
     - SIGNOFF PASS, 31 checks, record 20 of 20, goals 10 of 10, frozen
       4 of 4, bench 17 of 17 at 7.407 ns, DRC 0 markers in 590 rules
   * - Netlist simulations on the 1.2 netlist
     - 4 of 4, MBIST at 8.51 ns in 13,343 cycles, fail map 000, cb1 seen
       with its fault
   * - Targets of 1.2, ECO check
     - 6 of 6, PASS (0 cells added, removed, moved or resized, 101 spares
       used)
   * - Netlist simulations on the grade's netlist
     - 4 of 4, MBIST at 7.407 ns in 13,343 cycles, fail map 000, cb1 seen
       with its fault
   * - Targets of the grade
     - 6 of 6: utilization 56.91%, hold buffers 0.66%, 8 chains of 748,
       scan_en to 5,984 of 5,984 flops through 859 buffers in 5 levels,
       macro lead 0.722 to 0.933 ns, MBIST at 7.407 ns
   * - Spare access of the grade
     - 0 of 1,590 pins without access, 45 of 45 clusters
   * - Drop-in of the grade against release 1.2
     - 11 of 11 (outline, 188 signal pins, supply pins, 28 + 28 edge straps,
       abstract, obstructions, power sources)

From the grade's sign-off report::

   PASS  frozen       4 of 4 items passed, 197 s
   PASS  slack        78 of 78 items passed, 296 s
   PASS  power        5 of 5 items passed, 901 s
   PASS  drc          3 of 3 items passed, 1275 s
   PASS  ir           2 of 2 items passed, 1337 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS porlock-135: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 135 MHz grade
     - Release 1.2
   * - Setup, slow corner, func and mbist
     - +0.357 ns at 7.407 ns
     - +0.547 ns at 8.51 ns
   * - Setup, shift and capture
     - +5.500 ns and +2.135 ns (recovery +2.901 ns)
     - +6.689 ns and +2.348 ns (recovery +2.986 ns)
   * - Hold, fast corner, every mode
     - +0.128 ns
     - +0.066 ns (shift and capture)
   * - Cells after synthesis
     - 34,068
     - 33,972
   * - Standard-cell area and utilization
     - 721,059 um2, 56.91%
     - 716,576 um2, 56.76%
   * - Power of the workload run
     - 47.38 mW
     - 41.68 mW
   * - Static drop, VDD and VSS
     - 0.258%, 0.220%
     - 0.294%, 0.176%
   * - Wire length
     - 3,060,365 um
     - 3,113,315 um

Every figure of the grade equals that of run r23, whose build came from
commit d820df4 with the same flow.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - Hand-off
     - 135 MHz grade (``build/porlock-135/handoff/``)
     - Release 1.2 (``build/porlock-eco/handoff/``)
   * - Views in the manifest
     - 23
     - 23
   * - Timing models against the flat block, largest difference
     - 8 of 8 pass, 4.7 ps slow, 3.6 ps fast (tolerance 20 ps)
     - 8 of 8 pass, 4.8 ps slow, 2.9 ps fast
   * - Constraints
     - clk 7.407 ns, uncertainty 0.222 ns, every maximum delay 7.407 ns
     - clk 8.51 ns, uncertainty 0.255 ns
   * - Tester program
     - 1,157 patterns (2 chain test, 1,029 scan, 126 macro steps),
       34.67 ms
     - 1,202 patterns (2, 1,074, 126), 36.02 ms
   * - Test and fault coverage
     - 96.83%, 93.65% of 294,308 faults (scan alone 97.08%, 91.40%)
     - 97.02%, 93.78% of 294,024 faults (scan alone 97.22%, 91.47%)
   * - Program on the hand-off netlist
     - PASS, 869,599 periods, 6,437,838 bits, 0 mismatches
     - PASS, 903,304 periods, 6,688,429 bits, 0 mismatches
   * - Injected faults
     - PASS, 39 (33 detected, 6 undetectable), each as listed
     - PASS, 45 (39 detected, 6 undetectable), each as listed

The checks of the checks, in the same clone::

   drop-in-test: FAIL def_pins: 1 of 188 signal pins differ
   drop-in-test: FAIL lef_pins: 1 of 188 signal pins differ
   drop-in-test: PASS
   spare_access: 32 of 40 clusters passed, 351 of 360 spare cells with access to every signal pin, 9 of 1200 pins without access
   spare-access-test: PASS

What is not checked
-------------------

In this run the full DRC deck with the kit's extra rules and the strict
antenna check did not run on the grade's GDS; run r25 ran both on it, with
no marker. CI passed at commit
b63ccd5 (20 of 20), which adds only the grade-source step of CI to the
commit of this run.
