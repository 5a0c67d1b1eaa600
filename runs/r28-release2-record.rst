r28: sign-off of release 2.0 with the record
============================================

This run signed off the release 2.0 layout of run r27 after both closure
fixes, on the tree of commit 11af754, without the release bars, and wrote
release 2.0's figures to ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/porlock_2.toml -j 8 --record

It ended in 3,821 s (the DRC deck took most of it) with::

   SIGNOFF PASS porlock-2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote 18 figures and compared none, as a recording run
does. The goals passed 12 of 12: the MBIST cycles, the pixel rate, the die
area ceiling, the die and core width and height of the fixed outline, and
power_mw at most 22.39 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r28)
     - Release 1.2 (r17)
   * - Setup slack, slow corner, func and mbist
     - +0.265 ns
     - +0.547 ns
   * - Setup slack, shift and capture
     - +3.475 ns, +1.680 ns
     - +6.689 ns, +2.348 ns
   * - Hold slack, every mode, fast corner
     - +0.100 ns
     - +0.066 ns
   * - Power, workload at 117.5 MHz
     - 18.45 mW
     - 41.68 mW
   * - Clock, sequential, combinational, macro power
     - 4.97, 9.15, 2.43, 1.91 mW
     - 10.60, 25.71, 3.46, 1.90 mW
   * - Static IR drop, VDD and VSS
     - 0.128%, 0.107%
     - 0.294%, 0.176%
   * - Cells after synthesis
     - 28,186
     - 33,972
   * - Standard-cell area, final
     - 685,510 um2
     - 716,576 um2 (r16, record)
   * - Die area
     - 3,075,040 um2 (2,140.80 x 1,436.40 um)
     - 3,104,398 um2
   * - DRC, full deck
     - 0 markers in 862 rules
     - 0 markers in 862 rules (r15)

Among the checks: slack passed 78 of 78 items, the clock gating checks in
every mode among them; electrical 37 of 37; mutants 28 of 30 and 16 of 20
in control logic, with the six survivors that the testbench notes list; the
comparison of the final netlist with the RTL left four points of
``u_detector.u_symbol.size`` to random runs, as in release 1.2.

What was not run
----------------

The run did not use the release bars, and no release run of all four
configurations from a clean checkout was made. The GDS of the database was
merged once more, to the same DEF, while the DRC deck was starting
(``make release2-layout-picture`` redid the merge); the DRC jobs read the
later file. Density was not checked, as the DRC check notes.
