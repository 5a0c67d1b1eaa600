r13: release 1.1
================

The release run of Porlock-SLD 1.1 ran on a clean clone of commit 53e3494,
with the project documents beside it, on 8 threads: ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, then, after a pull of the pattern simulation
commits 51ffc71 and 9005537, ``make handoff THREADS=8``. The pull changed no
input of a layout stage or of the sign-off, so the hand-off read the
database that the sign-off judged (every stage stamp read unchanged). An
earlier release run of commit 9e1042e, r12, ran on a machine that was
replaced before its reports were kept, so r13 repeats it, and nothing of
r12 is quoted here.

The first make rebuilt the block from the RTL through the ECO stage to the
GDS, ran the sign-off command with the release bars in all four modes, then
the netlist simulations and the target check, in about 55 minutes, of which
the sign-off command took 2,408 s. The command ended::

   SIGNOFF PASS porlock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run with runs/signoff.csv, which run r11
wrote on commit 22bb875, and passed with 20 of 20 figures equal. The ECO
stage's DEF of r13 is byte for byte that of a second build of the same
layout inputs in a separate build folder on the same machine. The own scripts ended::

   netlist-sims: 4 passed, 0 failed
   targets: 6 passed, 0 failed, 0 open

.. image:: r13-layout.png
   :width: 100%

*The GDS of run r13 (commit 53e3494), drawn by
``scripts/flow/layout_picture.py``.*

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r09)
     - Release 1.1 (r13)
   * - Setup slack, slow, func and mbist / shift / capture
     - +0.705 / +3.347 / +2.609 ns
     - +0.571 / +6.693 / +2.363 ns
   * - Hold slack, fast, func and mbist / shift and capture
     - +0.080 / +0.047 ns
     - +0.076 / +0.069 ns
   * - Electrical
     - 0 pins over
     - 0 pins over
   * - Static IR drop, VDD and VSS
     - 0.279% and 0.203%
     - 0.294% (3.53 mV) and 0.176% (2.11 mV)
   * - Power, workload
     - 41.1 mW
     - 41.6 mW
   * - DRC and LVS
     - 0 violations (590 rules), LVS matches
     - 0 violations (590 rules), LVS matches, 155,305 instances compared
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20, the same four survivors
   * - Coverage, lines and branches
     - 98.6% and 95.1%
     - 98.6% and 95.1%
   * - Cell area, utilization
     - 706,117 um2, 56.41%
     - 716,576 um2, 56.76%
   * - Die area
     - 3,104,398 um2
     - 3,104,398 um2, goal at most 3,121,600

The DRC note of the command reads ``the kit's extra rules were not run:
this is a release of over 10,000 cells``, so the 1.1 layout was checked
against 590 rules. Unlike release 1.0, no run of the full deck on an
identical layout exists for release 1.1.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift
     - PASS, 8 chains, 1,814 shift clocks, every chain in 747, no macro
       enabled on any clock
   * - MBIST
     - PASS, fail map 000, 13,343 cycles; with cb1 bit 5 stuck at 0 the
       fail map is 200 (cb1)
   * - Four-state reset
     - PASS, the six control outputs known at every edge after reset
   * - Capture
     - PASS. The capture of each of the 5,976 flops reaches ``scan_out``
       (20 loads, 15,020 shift and 20 capture clocks, 0 flops lost). The
       12 capture patterns give the same unloads in file order, reversed,
       shuffled with seed 7 and the last alone (687,741 bits compared in
       file order), and a stuck address bit in lb2 or in drb3 fails only
       that macro's pattern (16 and 28 mismatches)
   * - Target check
     - Utilization 56.76%, hold buffers 0.31%, 8 chains of 747 flops with
       lockup latches at the three clock changes, scan_en through 858
       buffers in 5 levels with a worst arrival of 6.672 ns, 1.642 ns after
       the port, macros 0.682 to 0.888 ns ahead at the slow corner and 0.292
       to 0.378 ns at the fast corner, MBIST 13,343 cycles

Hand-off
--------

``make handoff THREADS=8`` then ran in 994 s. It generated the pattern set
of the final netlist (486 s on 8 threads), built every view from the final
database, compared the eight timing models with the flat block, and ran the
pattern set on the hand-off simulation netlist, clean and with the 36
example faults. It listed 23 views in its manifest, with commit 9005537 and
the checksums of the ECO stage's database and GDS::

   manifest: 23 views listed in build/porlock/handoff/MANIFEST.txt
   handoff-check: 8 passed, 0 failed
   pattern-sim: PASS, 788,392 periods, 5,845,350 bits compared, 0 mismatches, 4 parts, 8 threads, 96 s
   pattern-faults: PASS, 36 faults (30 detected, 6 undetectable), 36 as listed, 0 failed, 56 runs, 8 threads, 276 s

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - ``porlock.gds``
     - One top cell, all 12 SRAMs with their own layout: PASS
   * - ``porlock.lef``
     - 190 pins on their edges, 8 TopMetal1 taps a rail, obstructions on
       Metal1 to TopMetal1, TopMetal2 free: PASS
   * - ``porlock.v``, ``porlock_sim.v``
     - Final netlist, and a copy without fill, decap and antenna cells
   * - ``porlock_slow.spef``, ``porlock_fast.spef``
     - The same nominal extraction, since the rules have one corner
   * - ``sdc/porlock_MODE.sdc``
     - func, mbist, shift and capture, resolved by the timer
   * - ``lib/porlock_MODE_CORNER.lib``
     - Eight models, each within 20 ps of the flat block at every port side
       compared; largest difference 6.7 ps (``apb_paddr[11]``, slow)
   * - ``test/porlock_chains.txt``, ``test/porlock_test_ports.rst``
     - 8 chains of 747 flops and 747 shift clocks, 3 lockup latches, test
       ports, timeplate, the pattern count, test time and coverage of the
       set: PASS
   * - ``test/porlock_mbist.txt``
     - MBIST TAP sequence of 2,709 TCK cycles, with the cycle count of the
       MBIST simulation of this netlist
   * - ``test/porlock.stil``, ``test/porlock_patterns_summary.txt``
     - 1,050 patterns, 512 masked bits each, 31,424,920 ns of test time

The pattern set, graded on every pin fault of the final netlist::

   scan-patterns: 268,339 of 293,384 faults detected, test coverage 97.20%, fault coverage 91.46% (484 s)

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
   * - Detected
     - 268,339
   * - Proven undetectable
     - 9,526
   * - Not detected
     - 7,716
   * - Not analysed
     - 7,803
   * - All faults, spare cells aside
     - 293,384

The STIL file of this run is byte for byte that of a run on a second build
of the same layout inputs with 4 threads in place of 8. The simulation ran
the whole set in 4 parts of 2 threads. Each of the 30 faults listed as
detected, at least three in each of the detector, linker, codebook lookup,
vote, APB, TAP and MBIST logic, failed first in exactly its listed pattern
(1 to 344), and each of the 6 proven undetectable ones passed all four
parts. The hand-off views stay in the build folder and none is committed.

Open
----

The mutation check left the same four mutants alive as in r09. The
testbench README gives the argument that none of them can change a port,
with a formal proof for the two idle-clock mutants and none for the two
``round_robin`` mutants.

The stricter antenna deck, which gives no credit for a driver that only a
higher metal joins, was run by hand on the GDS of this run, outside ``make
signoff``. It took 1,376 s on one core and reported no marker. It is not part of the
flow and was not seen to fail on a bad input.
