r17: release run of 1.1 and 1.2 from one clean checkout
========================================================

The run started from a clean clone of commit b443726, with the project
documents beside it and an empty build folder, and ran two commands one after
the other with no change to the clone between them:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=8

``make signoff`` rebuilt release 1.1 from the RTL to the GDS, applied the
patches of ``eco/`` to a copy of the sources, synthesized the patched RTL,
ran the ECO on the 1.1 database, ran the sign-off command with the release
bars on both configurations (``ECO_SIGNOFF_ARGS`` takes ``SIGNOFF_ARGS``),
and then the netlist simulations, the target check and the ECO check on the
1.2 netlist. It ended with exit 0 after 5,733 s. ``make handoff`` read the
ECO's layout as that run left it, with every stamp unchanged, and ended with
exit 0 after 1,342 s.

.. list-table::
   :header-rows: 1

   * - Step (b443726)
     - Result
   * - Sign-off of release 1.1, ``signoff/porlock.toml --release``
     - SIGNOFF PASS, 30 checks, record 20 of 20, 590 rules of the main DRC
       deck with no marker
   * - Sign-off of release 1.2, ``signoff/porlock_eco.toml --release``
     - SIGNOFF PASS, 31 checks, record 20 of 20, goals 7 of 7, frozen 8 of 8
   * - Netlist simulations on the 1.2 netlist
     - PASS, 4 of 4: scan shift (8 chains, 748 clocks, 1,068 bits a chain,
       no macro enabled), MBIST (13,343 cycles, fail map 000, and 200 with
       ``cb1`` bit 5 stuck at 0), the four-state run with both IDs, and the
       capture run (the capture of all 5,984 flops observed, 12 macro
       patterns in four orders with 688,911 bits and no mismatch, both
       address faults caught with 16 and 24 mismatches)
   * - Target check on the 1.2 layout
     - PASS, 6 of 6
   * - ECO check
     - PASS: 0 cells added, removed, resized or moved, 101 new nets and 0
       rerouted with the same pins, 101 spare cells used and 259 left, 8
       chains of 748 flops
   * - ``make handoff``
     - PASS: 23 views, the 8 timing models within 4.8 ps of the flat block
       (tolerance 20 ps), the tester program of 1,202 patterns (36.02 ms),
       its simulation (903,304 periods, 6,688,429 bits, 0 mismatches) and
       its 45 example faults as listed (39 detected, 6 undetectable)

The sign-off lines of release 1.2:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  bench        17 of 17 items passed, 296 s
   PASS  gatesim      24 of 24 items passed, 1305 s
   PASS  ir           2 of 2 items passed, 2509 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS porlock-eco: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Every figure equals that of r16. The final netlist and DEF of release 1.2
are byte for byte those of r16, and ``scripts/eco/compare_masks.py`` on the
1.2 GDS of both runs found no changed mask (86 s), so the pictures of r16
show this layout too. The GDS files differ in bytes only outside the
layers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack, slow corner
     - +0.547 ns (shift +6.689, capture +2.348)
     - +0.571 ns (shift +6.693, capture +2.363)
   * - Hold slack, fast corner
     - +0.066 ns (func +0.080)
     - +0.069 ns (func +0.076)
   * - Static drop
     - 0.294% VDD, 0.176% VSS
     - 0.294% VDD, 0.176% VSS
   * - Power, workload run
     - 41.68 mW
     - 41.61 mW
   * - Cells after synthesis
     - 33,972 (patched RTL)
     - 33,849
   * - Wire length
     - 3,113,300 um
     - 3,065,200 um
   * - Tester program
     - 1,202 patterns, test coverage 97.02%, fault coverage 93.78%
     - not made in this run

The shift figure of r16's table, +2.986 ns, was the setup slack of the ECO
stage report in shift mode. Sign-off reads +6.689 ns for 1.2 in shift, on a
path from ``rst_n``.

Checks run beside the release run
---------------------------------

These ran on the outputs of the release run, from the commits named,
beside it or after it.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - ``make eco-masks`` in the clone, on the 1.1 and 1.2 GDS of the run
     - b443726
     - PASS: base layers unchanged, 10 metal masks changed (Metal2 to
       Metal5, TopMetal1, Via1 to Via4, TopVia1), 107 s
   * - ``make eco-masks-test`` in the clone
     - b443726
     - PASS: the comparison fails on a copy of the 1.1 GDS with ``_30640_``
       moved by 0.48 um, and on a copy with one added Metal2 shape it
       passes with Metal2 alone changed, 145 s
   * - ``make antenna-strict`` on the 1.1 GDS, 2 threads
     - 6d68629
     - PASS, 31 rules, 0 markers, 1,476 s
   * - ``make antenna-strict`` on the 1.2 GDS, 2 threads
     - 6d68629
     - PASS, 31 rules, 0 markers, 1,571 s
   * - Equivalence of each synthesis netlist with its RTL (``make
       equivalence`` for 1.1, the recipe of ``make eco-equivalence`` for
       1.2), in a clone of b443726 whose two synthesis netlists equal the
       release run's byte for byte
     - b443726, 428c20a
     - Equivalent, 22 s each
   * - ``make formal-round-robin-eco FORMAL_JOBS=4`` in a clean clone
     - 8921987
     - PASS in 1,256 s: base cases of both mutants, all 124 relations of
       the step (447 s for ``reset_value``, 641 s for ``trailer_sent``,
       the slowest relation 299 s, each ``s5_picks_renamed_*`` 11 to
       15 s), and ``double_step`` fails on ``det_entry_renamed`` at step 1
   * - ``make formal-round-robin FORMAL_JOBS=6`` on the 1.1 sources, in
       the same clone, after the recipe took the tree as an argument
     - 8921987
     - PASS in 4,452 s: base cases and all 120 relations for both
       mutants, ``s5_picks_renamed`` in 2,043 s and 1,970 s, and
       ``double_step`` fails
   * - ``make formal-eco``
     - 8921987
     - PASS, the macro clock proof and its cover on the patched RTL

The sign-off command's own comparison with the RTL proves 5,992 of the
5,996 registers' next states of the 1.2 netlist, and checks the other four
(``u_detector.u_symbol.size[1]`` to ``[4]``) only by 64 random runs of
20,000 cycles. In release 1.1 the same four registers are left open there.
Its ``equiv`` check proves the final netlist against the synthesis netlist
in full, and the project's equivalence proof of the synthesis netlist
against the RTL closes the chain in both releases.

Commits after b443726 add the strict antenna check, the 1.2 proofs and
their patch ``eco/05-formal.patch``, ``make eco-equivalence``, their CI
checks and the documents. None of them changes the RTL, the patches 02 to
04, the constraints, the flow or the sign-off configurations. The new patch
touches only the formal testbench and the testbench README of the patched
copy, which no stage of ``make signoff`` reads. The target check, which
``make signoff`` runs last, changed after this run (see below) and was run
again on this run's layouts.

Not checked
-----------

- The ``scan_enable`` target of this run counted the 5,976 scan flops of
  release 1.1 and left out the 8 spare flops that the ECO joined to the
  chains. The target was then changed to count every flop in a chain, and
  the changed script on this run's 1.2 layout gave ``PASS scan_enable: 5984
  of 5984 scan flops through 858 buffers in 5 levels`` and 6 of 6 targets,
  and on the 1.1 layout 5,976 of 5,976. Run r18 ran ``make signoff``
  again with the changed target (``r18-release.rst``).
- The sign-off DRC of the release run has no extra rules (the command
  leaves them out above 10,000 cells). The full deck ran in r15 on the same
  masks.
