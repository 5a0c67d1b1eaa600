r30: release run of 1.1, 1.2, the 135 MHz grade and 2.0
=========================================================

This run made the release of commit 499dec4, which holds release 2.0 with
its register clock gates beside release 1.1, the metal-only release 1.2 and
the 135 MHz grade. It ran two commands on a clean clone of that commit, with
the project documents beside it, an empty build folder on a new machine and
no change to the clone between them:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=8

``make signoff`` built the four configurations from the RTL, ran the
sign-off command on each with the release bars and then the project's own
netlist runs, target checks, ECO check, spare access, drop-in and clock gate
checks. It ended with exit 0 after 6,442 s (08:10 to 09:58 UTC).
``make handoff`` wrote the views and tester programs of release 1.2, the
grade and release 2.0 and ended with exit 0 after 1,679 s.

The RTL of all four configurations still holds the five handshake faults
that later commits mend in 1.2, the grade and 2.0, so this run does not
cover the mended releases.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step (499dec4)
     - Result
   * - Release 1.1, ``signoff/porlock.toml --release``
     - SIGNOFF PASS, 30 checks, record 20 of 20, goals 3 of 3
   * - Release 1.2, ``signoff/porlock_eco.toml --release``
     - SIGNOFF PASS, 31 checks, record 20 of 20, goals 7 of 7, frozen 8 of 8
   * - 135 MHz grade, ``signoff/porlock_135.toml --release``
     - SIGNOFF PASS, 31 checks, record 20 of 20, goals 10 of 10, frozen 4 of 4
   * - Release 2.0, ``signoff/porlock_2.toml --release``
     - SIGNOFF PASS, 30 checks, record 20 of 20, goals 12 of 12, bench 17 of
       17, 18.451 mW
   * - Netlist runs of 1.2, the grade and 2.0
     - 4 of 4 each, MBIST in 13,343 cycles, fail map 000
   * - Targets of 1.2, the grade and 2.0
     - 6 of 6 each; 2.0: utilization 56.27%, hold buffers 2.28%, 8 chains of
       748, scan_en to 5,984 of 5,984 flops through 871 buffers in 6 levels,
       macro lead 0.778 to 0.922 ns slow
   * - ECO check of 1.2
     - PASS, 8 chains of 748, 8 spare flops joined
   * - Spare access of the grade and 2.0
     - 0 of 1,590 pins without access, 45 of 45 clusters, each
   * - Drop-in of the grade against release 1.2
     - 11 of 11
   * - Clock gate test of 2.0 and its fault runs
     - PASS; the two listed mutants print MISS as before

Figures of the sign-off command, from the reports of this run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Synthesized cells
     - Cell area (um2)
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - 1.1
     - 33,849
     - 716,580
     - +0.571
     - +0.069
     - 41.61
   * - 1.2
     - 33,972
     - 716,580
     - +0.547
     - +0.066
     - 41.68
   * - Grade, 7.407 ns
     - 34,068
     - 721,060
     - +0.357
     - +0.128
     - 47.38
   * - 2.0
     - 28,186
     - 685,510
     - +0.265
     - +0.100
     - 18.45

Each figure equals that of the earlier runs r24 (1.1, 1.2 and the grade)
and r28 (2.0), so the layouts rebuilt the same from the committed files.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Patterns
     - Test and fault coverage
     - Pattern simulation
     - Injected faults
   * - 1.2
     - 1,202
     - 97.02%, 93.78%
     - 6,688,429 bits, 0 mismatches
     - 45 as listed
   * - Grade
     - 1,157
     - 96.83%, 93.65%
     - 6,437,838 bits, 0 mismatches
     - 39 as listed
   * - 2.0
     - 1,205
     - 96.52%, 92.70%
     - 6,705,919 bits, 0 mismatches
     - 45 as listed

From the logs::

   SIGNOFF PASS porlock: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS porlock-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS porlock-135: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS porlock-2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pattern-sim: PASS, 905,551 periods, 6,705,919 bits compared, 0 mismatches, 4 parts, 8 threads, 58 s
   pattern-faults: PASS, 45 faults (39 detected, 6 undetectable), 45 as listed, 0 failed, 69 runs, 8 threads, 194 s

Not run: the strict antenna check and the full DRC deck with the kit's
extra rules, which stand outside ``make signoff``.
