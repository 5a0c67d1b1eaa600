r16: release run of 1.2
=======================

The run started from a clean clone of commit 1a0d668, with the project
documents beside it:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release ECO_SIGNOFF_ARGS="--release --record"

It rebuilt release 1.1 from the RTL to the GDS, applied the patches of
``eco/``, synthesized the patched RTL and ran the ECO on the 1.1 database,
in about 8 minutes, and then ran the sign-off command on both
configurations and the project's own checks on the 1.2 netlist. The whole
target took 3,308 s.

.. list-table::
   :header-rows: 1

   * - Step (1a0d668)
     - Result
   * - Sign-off of release 1.1, release bars, record of r11 compared
     - SIGNOFF PASS, 30 checks
   * - Sign-off of release 1.2, ``--release --record``
     - SIGNOFF ERROR: the command compares a release with the record and
       will not write the record in the same run
   * - ECO check (``check_eco.py``)
     - PASS: no cell added, removed, resized or moved, no other net
       rerouted, 101 spare cells used, 8 chains of 748 flops
   * - Target check on the 1.2 layout
     - PASS, 6 of 6
   * - Netlist simulations on the 1.2 netlist
     - 3 of 4: the capture run failed before it started, because its flop
       list named every chain flop as an escaped identifier and the spare
       flops have plain names

The stage report of the ECO gave setup +0.372 ns and hold +0.066 ns, with
no router or antenna violation, and the ECO used 101 spare cells.

Fixes and the rest of the run
-----------------------------

Four commits followed, and the clone was brought up to each of them with
``git pull``. None of them changes the RTL, the RTL, model or bench
patches, the ECO script or the flow, so no stage of the layout ran again,
and every check below reads the layout and the patched copy that the clean
checkout built.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 085d797
     - The scan model takes the spare cells that the ECO uses as logic, and
       the capture testbench's flop list names plain identifiers as such.
       The commit also took the specification patch out of ``eco/``; the
       clone's patched copy, made at 1a0d668, kept its text, and the
       documents take it at 6f1c449
   * - c775492
     - The ECO configuration also freezes TopVia2 and TopMetal2
   * - cb6e4f6
     - The ECO configuration names its workload run as the patched bench
       names it (``test=workload,cases=cases``), which the power and drop
       checks need
   * - 77d21af
     - The figures of the ECO configuration in ``runs/signoff.csv``

The record was written in two runs of its own on this layout:
``signoff run signoff/porlock_eco.toml --record --only
function,logic,timing,layout`` at 085d797 (24 checks passed; power and
drop failed on the workload name), and ``--record --only power`` at
cb6e4f6 (41.68 mW).

The first ``make handoff`` in the clone was started with ``THREADS=4``.
Because the stamps of the stages count the threads, make began to rebuild
release 1.1 from synthesis, and was stopped within a minute, after
synthesis had written its netlist again and while the floorplan started.
Setting the stamps back ran synthesis once more, at 8 threads. Both
netlists were byte for byte that of the first synthesis, the floorplan had
written nothing, and no later stage had run. The hand-off
then ran from the ECO's layout folder through a link, so that make read the
database and did not bring the stages up to date.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - Sign-off of release 1.2, ``signoff run signoff/porlock_eco.toml --release -j 8``
     - 77d21af
     - SIGNOFF PASS, 31 checks passed, the record compared (20 of 20
       figures), 590 rules of the main DRC deck with no marker, in 3,098 s
   * - Netlist simulations on the 1.2 netlist
     - 77d21af
     - PASS, 4 of 4 in 1,065 s: scan shift (748 clocks, 1,068 bits a chain,
       no macro enabled), MBIST (13,343 cycles, fail map 000, and 200 with
       ``cb1`` bit 5 stuck at 0), the four-state run with both IDs, and the
       capture run (every capture of the 5,984 flops observed, the 12 macro
       patterns in four orders, both address faults caught)
   * - Target and ECO checks on the 1.2 layout
     - 77d21af
     - PASS: targets 6 of 6, ECO check with 0 cells added, removed,
       resized or moved and 0 nets rerouted without a change of pins
   * - ``make handoff THREADS=4`` from the ECO's layout
     - 085d797
     - PASS in 1,843 s: 23 views, the 8 timing models within 4.8 ps of the
       flat block, the tester program of 1,202 patterns, its simulation
       (6,688,429 bits, 0 mismatches) and its 45 example faults as listed
   * - Mask comparison of the 1.1 and 1.2 GDS
     - 085d797
     - PASS: base layers unchanged, 10 metal masks changed, in 145 s
   * - The same comparison against a copy of the 1.1 GDS with
       ``_30640_`` moved by 0.48 um
     - 085d797
     - FAIL as it must: the moved instance, and Activ, GatPoly, Cont and
       pSD changed, in 96 s
   * - Full-deck DRC of the 1.2 GDS (run r15)
     - 1a0d668
     - PASS: 862 rules, 0 markers, 9,323 s
   * - The stricter antenna deck of the integration notes, by hand on the
       1.2 GDS
     - 1a0d668
     - No marker, 1,694 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16)
     - Release 1.1 (r13)
   * - Setup slack, slow corner
     - +0.547 ns (shift +2.986, capture +2.348)
     - +0.571 ns (shift +6.693, capture +2.363)
   * - Hold slack, fast corner
     - +0.066 ns (func +0.080)
     - +0.069 ns (func +0.076)
   * - Power, workload run
     - 41.68 mW
     - 41.61 mW
   * - Cells after synthesis
     - 33,972 (patched RTL)
     - 33,849
   * - Placed cells and utilization
     - 41,700, 56.76%
     - 41,700, 56.76%
   * - Wire length
     - 3,113,310 um
     - 3,065,210 um
   * - Nets rerouted by the ECO
     - 221
     -
   * - Tester program
     - 1,202 patterns, 36.02 ms, test coverage 97.02%, fault coverage 93.78%
     - 1,050 patterns, 31.42 ms, 97.20% and 91.46%

The shift figure of 1.2 above, +2.986 ns, is the recovery of
``u_tap.tap_tdo_en`` from ``trst_n``, which the record counts with the setup
figures, while the 1.1 figure beside it is the setup of the shift paths.
Run r17 gives both for both releases: shift setup +6.689 ns in 1.2 and
+6.693 ns in 1.1, recovery +2.986 ns and +3.106 ns.

The record check compared the 20 main figures of the ECO configuration:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  bench        17 of 17 items passed, 515 s
   PASS  gatesim      24 of 24 items passed, 1486 s
   PASS  ir           2 of 2 items passed, 3082 s
           pass drop/VDD: 0.294 % (at most 1.6), 3.53 mV at _49778_ (1239.47, 619.588)
           pass drop/VSS: 0.17567 % (at most 1.6), 2.11 mV at clkbuf_7_0_0_clk (380.4, 540.929)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS porlock-eco: 31 passed; not applicable: rebuilt, levels, faults

Not run: one ``make signoff`` from a clean checkout of the final commit,
which would sign both releases off in one run with no fix pulled between.
