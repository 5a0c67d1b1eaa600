r04: first sign-off run of the routed block
===========================================

``make signoff`` on commit 305e04a with the route stages as first built for
r03 (wrapper bands, grid vias, macro clocks), with 8 cores. The run took
60 minutes, of which DRC took 3,575 s. It ended::

   SIGNOFF FAIL porlock (not signed off): 25 passed; failed: mutants, crossings, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

Layout, DRC, LVS, routing, antennas, the grid, power and drop all passed.
Power of the workload run is 40.8 mW, and the static drop 0.20% (2.4 mV),
well under the 2% of the specification.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Report line or figure
   * - slack
     - FAIL
     - hold in shift and capture: -0.765 ns at slow, -0.346 ns at fast,
       ``u_regfile.load_request`` to ``u_control.u_load_sync.first_stage``,
       105 endpoints; func setup +0.852 ns, func hold +0.075 ns
   * - electrical
     - FAIL
     - slew ``drb1...A_DIN[15]`` 0.628 ns (at most 0.5952),
       capacitance ``max_cap15678/X`` 305.6 fF (at most 300), no buffer on
       ``trst_n``
   * - crossings
     - FAIL
     - the first stage of the presetn synchronizer also feeds
       ``scan_lockup_7_1``
   * - mutants
     - ERROR
     - with no mutant on, test=workload fails on the RTL as Yosys reads it
       (record 0 mismatch)
   * - record
     - ERROR
     - runs/signoff.csv has no row for porlock
   * - drc, lvs, routing, antenna
     - PASS
     - 0 DRC markers, 0 router violations, macros black boxes
   * - power, ir
     - PASS
     - 40.8 mW, drop 0.20%
   * - clocks
     - PASS
     - latency 2.03 ns, skew 0.18 ns, slew 63 ps, port skew 0.044 ns

Causes and fixes
----------------

The hold failures are crossings between pclk and clk, which the tester
clocks from one source in the test modes. The tree builder gave pclk and tck
about a third of the insertion delay of clk (0.77 and 0.87 ns against
2.03 ns at the slow corner), and the flow repairs hold only under the flow
constraints, where the crossings have no hold check. The trees are now
balanced at the fast corner by chains of buffers at the roots of pclk and
tck, after the tree and again after global routing.

The slew and capacitance faults sat on nets across the drb pair, whose
extracted load came out larger than the global routes had estimated. Repair
now keeps 40% of each limit in hand, where it kept none, and repairs once
more after the setup and hold repair of global routing. ``trst_n`` had lost
its port buffer in the placement repair. The input ports are now buffered
after the tree where they drive logic, and these buffers are kept from later
repairs.

The other failures lie outside the layout stages. The crossings fault comes
from the order of the scan chains, the mutants error from the bench on the
RTL, and the record needs a run with ``--record`` whose file is committed.

After the fixes
---------------

The fixes were checked on the layout of r03 (commit 5a4cd2f) with
``--only slack,electrical,clocks,routing,antenna,placement,grid`` and with
``--only crossings``, each writing to a folder of its own. The whole run was
not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 layout
     - r03 layout
   * - Setup slack, func slow
     - +0.852 ns
     - +1.008 ns
   * - Hold slack, worst mode
     - -0.765 ns (capture, slow)
     - +0.023 ns (capture, fast)
   * - Mean clock arrival clk, pclk, tck, fast
     - 0.863, 0.354, 0.364 ns
     - 0.850, 0.845, 0.867 ns
   * - Electrical
     - 2 pins over, one port without buffer
     - 3 pins over the capacitance limit at slow
   * - Crossings
     - FAIL
     - PASS
   * - Routing, antenna, placement, grid
     - PASS
     - PASS

The three nets left over the limit are::

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer13086/X 342.6 fF (at most 300), drb0.dout[32]$_DFF_P_/Q 305 fF (at most 300)

``rebuffer13086`` drives the recovery path into ``u_tap.tap_tdo_en`` from
band A to the south edge, and ``drb0.dout[32]`` feeds the linker in band B.
Both cross the drb pair because the placer put the TAP's logic in band A and
most of the linker in band B.

Not done or not checked
-----------------------

- DRC, LVS, power, drop, the bench and the logic checks were not run again on
  the layout of r03.
- The crossings check passes with the chain order of r03 because the
  placement changed. The scan stitching may again put a lockup latch right
  behind a synchronizer's first stage where a chain changes clock there.
- runs/signoff.csv was not written, so the record check still fails.
