r11: recorded figures of the release 1.1 layout
===============================================

The layout of release 1.1 differs from that of release 1.0 by the spare
cells, the lockup latch after the falling-edge TAP flops of chain 0, the
scan_en tree built by region and the decap cells in the rows. The figures of
``runs/signoff.csv`` no longer described it, so they were written again
before the release run.

Run r11 built the block in the working tree of commit 22bb875 with 8
threads, from the RTL through the ECO stage, and ran the sign-off checks that
give the recorded figures with ``--record``::

   signoff run signoff/porlock.toml --only bench,size,placement,routing,power,ir,slack,exceptions,constrained --record -j 8

The ECO stage's DEF was identical, byte for byte, to that of a second build
of the same commit in a separate build folder. All nine checks passed, in
1,205 s, and the new figures went into ``runs/signoff.csv`` (commit 9e1042e).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r08)
     - Release 1.1 (r11)
   * - Standard-cell area
     - 706,117 um2
     - 716,576 um2
   * - Setup slack, slow corner
     - +0.705 ns
     - +0.571 ns
   * - Hold slack, fast corner
     - +0.047 ns
     - +0.069 ns
   * - Workload power
     - 41.06 mW
     - 41.61 mW
   * - Static IR drop, VDD and VSS
     - 0.279% and 0.203%
     - 0.294% and 0.176%
   * - Wire length
     - 3,061,840 um
     - 3,065,210 um
   * - Timed and excepted endpoints
     - 63,050 and 5,528
     - 63,056 and 5,532

The other checks of the sign-off were not part of this run. They ran in the
release run r13 on a clean checkout, which compared its figures with this
record.
