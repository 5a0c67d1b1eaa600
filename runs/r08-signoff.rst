r08: sign-off of the 56% outline, recorded
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 76f8aeb, with the project documents beside it. It rebuilt the block
from the RTL through the ECO stage to the GDS on the outline of run r07, ran
the sign-off command in all four modes, then the netlist simulations and the
target check. The whole run took 4,170 s, of which the command's DRC took
3,847 s alongside the other checks. The command ended::

   SIGNOFF PASS porlock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes runs/signoff.csv,
which this run did. The netlist simulations and the target check ended::

   netlist-sims: 4 passed, 0 failed
   targets: 6 passed, 0 failed, 0 open

What changed since r06
----------------------

The core is 2,129.76 x 1,421.28 um, sized from the routed cell area of r05
at 56.3% (run r07). Capture mode now times scan_en with the tester's
quarter period, where every mode held it by case analysis before, and the
ECO stage reports the capture timing of scan_en, which the target check
reads together with the structure of its buffer tree. The utilization
target is now 56.0% or more at one decimal.

The netlist simulations of this commit still ran the capture patterns of
r06, which start from functional states. The self-contained patterns and
the timed tester timeplate came in later commits and were run on this
layout's netlist separately (``netlist-sims: 4 passed, 0 failed``, with
the capture patterns applied in file order, reversed, shuffled and alone).
The release run repeats the whole run with them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (fac1584, outline of RTL freeze)
     - r08 (76f8aeb, 56% outline)
   * - Verdict
     - PASS, 30 passed with the record
     - PASS, 29 passed, record written
   * - Setup slack, func and mbist, slow
     - +0.890 ns
     - +0.705 ns
   * - Setup slack, shift and capture, slow
     - +3.957 and +3.794 ns
     - +3.347 and +2.609 ns
   * - Hold slack, func and mbist, fast
     - +0.086 ns
     - +0.080 ns
   * - Hold slack, shift and capture, fast
     - +0.071 ns
     - +0.047 ns
   * - Electrical
     - 0 pins over
     - 0 pins over
   * - Static IR drop, VDD and VSS
     - 0.23% and 0.22%
     - 0.279% (3.35 mV) and 0.203% (2.44 mV)
   * - Power, workload
     - 40.8 mW
     - 41.1 mW
   * - DRC and LVS
     - clean
     - clean, 862 rules
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 98.6% and 95.1%
     - 98.6% and 95.1%
   * - Cell area, utilization
     - 702,862 um2, 52.3%
     - 706,117 um2, 56.41%
   * - Die area
     - 3,340,318 um2
     - 3,104,398 um2 (goal at most 3,121,600)
   * - Wire length
     - 3,003,310 um
     - 3,061,844 um

Target check
------------

.. list-table::
   :header-rows: 1

   * - Target
     - r08
   * - Utilization
     - 56.41% (cells 706,117 um2, macros 1,001,461 um2, core 3,026,985 um2)
   * - Hold buffers
     - 1,638 um2, 0.23% of the cell area
   * - Scan chains
     - 8 of 747 flops, lockup latches at the two clock changes of chain 7
   * - Scan enable
     - 5,976 scan flops through 1,152 buffers in 17 levels; in capture at
       the slow corner the worst arrival at a scan flop is 8.482 ns, 3.476 ns
       after the port, with 12.256 ns of slack, and the worst slack from
       scan_en is 4.599 ns, at the TAP's falling-edge flop
       ``u_tap.released_n``
   * - Clock trees
     - clk insertion 1.896 ns mean at the slow corner (1.813 to 1.988),
       0.843 ns at the fast corner; macros 0.773 to 0.882 ns ahead at the
       slow corner and 0.326 to 0.383 ns at the fast corner
   * - MBIST
     - 13,343 cycles through the TAP, fail map 000

The worst setup path of func and mbist is now inside the linker, from
``u_linker.drb_addr_q[6]`` to ``u_linker.drb_addr_q[4]``, +0.705 ns, where
r06 was bound by the read data of ``drb1`` into the linker's scorer
(+0.890 ns). The worst hold path of shift and capture runs from the port
``scan_in[2]`` to the scan input of the first flop of chain 2,
``u_linker.u_window.held[879]``, +0.047 ns at the fast corner with the
minimum input delay of 0 ns. These paths were read from the sign-off
report. The cause of the 0.185 ns loss of setup slack was not analysed
further, since the margin stays positive in every mode and corner.

Not checked here
----------------

The sign-off command's mutation check left three mutants alive, as listed
in its notes: the missing reset of ``drb2.idle_clocks``
(``rtl/porlock_sram.sv`` line 78), an inverted reset value of bit 0 of the
linker's ``round_robin`` (``rtl/porlock_linker.sv`` line 383), and
``drb0.idle_clocks[1]`` stuck at 0 in the macro clock gate's enable
(``rtl/porlock_sram.sv`` line 88). No test that catches them was written
for this release. The stricter antenna deck was not run on this GDS.
