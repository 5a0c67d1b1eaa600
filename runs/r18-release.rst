r18: release run of 1.1 and 1.2 repeated at 5a117c4
====================================================

Run r17 made the release from commit b443726. The commits after it add
checks, a patch of the formal testbench and documents, and the target check
of ``make signoff`` changed to count the spare flops in the chains. This run
repeats r17's two commands on a clean clone of 5a117c4, which holds all of
them, with the project documents beside it, an empty build folder and no
change to the clone between the commands:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=8

``make signoff`` ended with exit 0 after 3,141 s and ``make handoff`` with
exit 0 after 592 s. This machine ran them faster than r17's (5,733 s and
1,342 s). After them, ``make eco-masks`` and ``make eco-masks-test`` ran in
the same clone.

.. list-table::
   :header-rows: 1

   * - Step (5a117c4)
     - Result
   * - Sign-off of release 1.1, ``signoff/porlock.toml --release``
     - SIGNOFF PASS, 30 checks, record 20 of 20
   * - Sign-off of release 1.2, ``signoff/porlock_eco.toml --release``
     - SIGNOFF PASS, 31 checks, record 20 of 20, goals 7 of 7, frozen 8 of 8
   * - Netlist simulations on the 1.2 netlist
     - PASS, 4 of 4: scan shift (8 chains, 748 shift clocks, 1,068 bits a
       chain, 0 mismatches), MBIST (13,343 cycles, fail map 000, and 200
       with ``cb1`` bit 5 stuck at 0), the four-state run, and the capture
       run (12 macro patterns with 688,911 bits, four orders, the drb3
       fault seen)
   * - Target check on the 1.2 layout
     - PASS, 6 of 6, with ``scan_enable: 5984 of 5984 scan flops through
       858 buffers in 5 levels``
   * - ECO check
     - PASS: 0 cells added, removed, resized or moved, 101 new nets and 0
       rerouted with the same pins, 101 spare cells used and 259 left, 8
       chains of 748 flops, 8 spare flops joined
   * - ``make handoff``
     - PASS: 23 views, the 8 timing models within 4.8 ps of the flat block
       (tolerance 20 ps), 1,202 patterns, test coverage 97.02% and fault
       coverage 93.78% of 294,024 faults, the simulation of the program
       (903,304 periods, 6,688,429 bits, 0 mismatches) and its 45 example
       faults as listed (39 detected, 6 undetectable)
   * - ``make eco-masks``
     - PASS: base layers unchanged, 10 metal masks changed (Metal2 to
       Metal5, TopMetal1, Via1 to Via4, TopVia1), 70 s
   * - ``make eco-masks-test``
     - PASS, 85 s

The figures line of each sign-off, as the command printed it:

.. code-block:: text

   porlock:     synth_cells=33849 wire_length_um=3.0652e+06 power_mw=41.607
                setup_slack_ns=0.57061 hold_slack_ns=0.06855
                timed_endpoints=63056 excepted_endpoints=5532
   porlock-eco: synth_cells=33972 wire_length_um=3.1133e+06 power_mw=41.679
                setup_slack_ns=0.54665 hold_slack_ns=0.065646
                timed_endpoints=63144 excepted_endpoints=5556

Every figure equals that of r17: setup +0.547 ns and hold +0.066 ns for
1.2, +0.571 ns and +0.069 ns for 1.1, 41.68 mW and 41.61 mW, the same cell
counts, wire length, pattern count and coverage. The netlist and GDS of
r17 are not kept on this machine, so the files were not compared byte for
byte with it.

Not checked
-----------

- The sign-off DRC of a release run has no extra rules (the command leaves
  them out above 10,000 cells). The full deck ran in r15 on the 1.2 masks
  of r16, which r17 reproduced.
- ``make antenna-strict`` and the proofs were not run again here; their
  runs stand in the r17 record.
