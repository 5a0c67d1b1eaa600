r09: release 1.0
================

The release run of Porlock-SLD 1.0 ran on a clean clone of commit 5bd69d4,
with the project documents beside it: ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, then ``make handoff THREADS=8``. The first
rebuilt the block from the RTL through the ECO stage to the GDS, ran the
sign-off command with the release bars in all four modes, then the netlist
simulations and the target check. It took 2,340 s. The command ended::

   SIGNOFF PASS porlock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run with runs/signoff.csv, which run r08
wrote, and passed with 20 of 20 figures equal. The own scripts ended::

   netlist-sims: 4 passed, 0 failed
   targets: 6 passed, 0 failed, 0 open

.. image:: r09-layout.png
   :width: 100%

*The GDS of run r09 (commit 5bd69d4), drawn by
``scripts/flow/layout_picture.py``.*

The routed DEF of r09 is byte for byte that of r08, and ``strmcmp`` found
no difference between the two GDS files (it reports the missing via cells
when given r06's GDS instead). This matters for DRC: with the release bars
the command ran 590 rules and left out the kit's extra rules, as its note
says for a release of over 10,000 cells, while r08 ran all 862 rules on the
same layout and found no violation.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
   * - Setup slack, slow, func and mbist / shift / capture
     - +0.705 / +3.347 / +2.609 ns
   * - Hold slack, fast, func and mbist / shift and capture
     - +0.080 / +0.047 ns
   * - Electrical
     - 0 pins over
   * - Static IR drop, VDD and VSS
     - 0.279% (3.35 mV) and 0.203% (2.44 mV)
   * - Power, workload
     - 41.1 mW
   * - DRC and LVS
     - 0 violations (590 rules), LVS matches
   * - Mutants, all and control
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 98.6% and 95.1%
   * - Cell area, utilization
     - 706,117 um2, 56.41%
   * - Die area
     - 3,104,398 um2, goal at most 3,121,600

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift
     - PASS, 8 chains, 1,814 shift clocks, chain 0 in 746 and the others in
       747, no macro enabled on any clock
   * - MBIST
     - PASS, fail map 000, 13,343 cycles; with cb1 bit 5 stuck at 0 the
       fail map is 200 (cb1)
   * - Four-state reset
     - PASS, the six control outputs known at every edge after reset
   * - Capture
     - PASS, 12 self-contained patterns of 126 steps, the same unloads in
       file order, reversed, shuffled with seed 7 and the last pattern
       alone; a stuck address bit in lb2 or in drb3 fails only that macro's
       pattern
   * - Target check
     - Utilization 56.41%, hold buffers 0.23%, 8 chains of 747 flops with
       lockup latches at the two clock changes of chain 7, scan_en through
       1,152 buffers with a worst arrival of 8.482 ns and 12.256 ns of slack
       at a scan flop in capture, macros 0.773 to 0.882 ns ahead at the
       slow corner and 0.326 to 0.383 ns at the fast corner, MBIST 13,343
       cycles

Hand-off
--------

``make handoff`` then built every view from the final database in 720 s,
the ATPG run included, and listed 21 views in its manifest::

   manifest: 21 views listed in build/porlock/handoff/MANIFEST.txt
   handoff-check: 8 passed, 0 failed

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
     - Final netlist, and a copy without fill and antenna cells
   * - ``porlock_slow.spef``, ``porlock_fast.spef``
     - The same nominal extraction, since the rules have one corner
   * - ``sdc/porlock_MODE.sdc``
     - func, mbist, shift and capture, resolved by the timer
   * - ``lib/porlock_MODE_CORNER.lib``
     - Eight models, each within 20 ps of the flat block at every port
       side compared; largest difference 4.7 ps (``scan_out[7]``, shift and
       capture, slow)
   * - ``test/porlock_chains.txt``, ``test/porlock_test_ports.rst``
     - Chains, shift counts, lockup latches, test ports, timeplate, and the
       stuck-at coverage of this netlist: PASS
   * - ``test/porlock_mbist.txt``
     - MBIST TAP sequence of 2,709 TCK cycles, with the cycle count of the
       MBIST simulation of this netlist

The stuck-at coverage of the scan test, measured by ``make atpg`` within
the hand-off on the capture view with the macros as black boxes::

   atpg-report: 115265 of 116274 collapsed faults detected (99.13%), 1009 undetectable, 0 aborted, 4933 instances outside the view

The hand-off views stay in the build folder and none is committed, since
the sign-off command would then compare each committed view with one built
before it, and ``make signoff`` runs ahead of ``make handoff``. The
test-port description of this run gives chain 0 with 746 shift clocks to
load and unload for its 747 flops (three falling-edge TAP flops first, then
clk) and chains 1 to 7 with 747; chain 7 carries lockup latches at its
changes from clk to pclk and from pclk to tck.

Open
----

The mutation check left four mutants alive in this run, one more than in
r08, where the draw differed: ``drb2.idle_clocks`` never reset
(``rtl/porlock_sram.sv`` line 78), the reset value of bit 0 of the linker's
``round_robin`` inverted (``rtl/porlock_linker.sv`` line 383),
``drb0.idle_clocks[1]`` stuck at 0 in the macro clock gate's enable
(``rtl/porlock_sram.sv`` line 88), and ``u_dot_out.trailer_sent`` inverted
in the linker's ``round_robin`` logic (``rtl/porlock_linker.sv`` line 382).
No test that catches them was written for this release. The two idle-clock
mutants change only the clock of a macro after reset, which the kit's
behavioural SRAM model does not read, so nothing at the ports differs. A
bench checker that watched the twelve macro clocks after each release of the
core reset, through hierarchical names into the design, passed the bench
and coverage checks after this run, but the mutation check could not build
it, because it mutates a flattened netlist in which those names do not
exist. The checker was not kept. The two ``round_robin`` mutants change
where the rotation over the four dot-row buffers of a bin starts after the
end of a frame, and the linker's window reads the rows back by the same
pointer, so by reading the RTL they look equivalent at the ports. That was
not proven.

The stricter antenna deck, which gives no credit for a driver that only a
higher metal joins, was run by hand on the GDS of r08, which equals this
one, outside ``make signoff``. It took 1,225 s and reported no marker. It is
not part of the flow and was not seen to fail on a bad input.
