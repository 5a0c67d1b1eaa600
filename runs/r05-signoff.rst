r05: sign-off of the frozen outline
===================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 32a92ca, from the RTL through the ECO stage to the GDS, then the
sign-off command in all four modes, the netlist simulations and the target
check. The whole run took 4,647 s, of which the command's DRC took 4,449 s
alongside the other checks. The command ended::

   SIGNOFF PASS porlock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes runs/signoff.csv,
which this run did. The netlist simulations gave
``netlist-sims: 3 passed, 0 failed`` and the target check
``targets: 4 passed, 0 failed, 1 open``, the open item being utilization.

.. image:: r05-layout.png
   :width: 100%

*The GDS of run r05 (commit 32a92ca), drawn by
``scripts/flow/layout_picture.py``: line buffers along the north edge, the
drb pair with the vote buffers at mid-height, the codebook along the south
edge.*

What changed since r04
----------------------

The core is the outline fixed at RTL freeze, 2,211.36 x 1,474.20 um, in
place of the trial core of 2,100 x 1,402 um, and the supply points of the
power check moved with the taps to the new die edges. The scan stitcher
follows each synchronizer's first stage with its second stage, which removes
the lockup latch that r04's crossings check found behind the presetn
synchronizer. A new ECO stage repairs the routed block on its extracted
wires. On this layout it found one pin over the capacitance limit
(``drb0.dout[0]``, 0.31 pF against 0.30 at the slow corner) and the port
``trst_n`` driving a reset pin without a buffer, both left by the repairs on
the global routes. It added or resized 18 cells and routed 35 nets again::

   eco: extracted, before repair: 0 slew, 1 capacitance, 0 fanout
   eco: 18 new or resized cells
   eco: 35 nets to route again
   eco: extracted, after repair: 0 slew, 0 capacitance, 0 fanout

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (305e04a, trial core)
     - r05 (32a92ca, frozen outline)
   * - Verdict
     - FAIL: mutants, crossings, slack, electrical, record
     - PASS
   * - Setup slack, func slow
     - +0.852 ns
     - +0.890 ns (``drb1.dout[33]`` to the linker's scorer)
   * - Hold slack, worst mode
     - -0.765 ns (capture, slow)
     - +0.071 ns (shift and capture, fast)
   * - Electrical
     - 2 pins over, one port without buffer
     - 0 pins over, worst slew 0.464 ns against 0.595
   * - Crossings
     - FAIL
     - PASS, 11 items
   * - Power, workload run
     - 40.8 mW
     - 40.8 mW
   * - Static IR drop
     - 0.20%
     - 0.23% VDD, 0.22% VSS (limit 1.6%)
   * - DRC, LVS
     - pass
     - pass: 862 rules, 0 opens, 0 shorts
   * - Mutants, all and control
     - error
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 98.6%, 95.1%
     - 98.6%, 95.1%
   * - Die area
     - 3,021,355 um2
     - 3,340,318 um2
   * - Cell area, utilization
     - 701,471 um2, 57.8%
     - 702,862 um2, 52.3%

Clock trees at the slow corner: clk 1.719 ns mean insertion delay with
0.222 ns skew, pclk 1.778 ns and tck 1.805 ns. The macros are clocked 0.701 to
0.886 ns ahead of the clk registers. Scan shift passed through all eight
chains of 747 flops, MBIST took 13,343 cycles with fail map 000, and no
control output was unknown after reset.

Open item
---------

Routed utilization is 52.3% against the 56% of the specification. The core
is the outline that the plan's rule gave at RTL freeze, (macro area + 1.2 x
scan-inserted cell area) / 0.56. That rule allows 20% of cell area for the
clock trees and repairs, while this layout added 3.4% (679,972 to 702,862
um2). A core of 3,043,958 um2 (2,136.00 x 1,425.06 um, 4,450 sites by 377
rows) would land at 56%. The item stays in signoff/pending.

Not run here
------------

The capture patterns were added after this run, in commit bd7bfe1, so
``netlist-sims`` in this run held three simulations. They were run on the
final netlist of the same layout, identical to this run's netlist, with
``make capture-sim``, which passed clean and with lb2 address bit 4 stuck
at 1.

The kit's antenna deck counts a driver that only a higher metal joins as
protection. A stricter variant of that deck, which gives no credit for such a
driver, was run once by hand on this GDS outside ``make signoff`` (1,318 s)
and reported no marker. It is not part of the flow, so it was not seen to
fail on a bad input.
