r23: the spare plan of the 135 MHz grade, and its first whole sign-off
=======================================================================

This run took commit d820df4 through ``make grade-eco THREADS=8``: the
flow of r22 with the grade's spare plan. The 40 clusters of release 1.1
stand on the same grid with a lockup latch each, five control clusters are
placed at the APB and TAP pins and at the register file, control and TAP
logic just before detailed placement, and Metal2 and Metal3 are blocked
over one shape of every spare output. A rebuild of the same commit in a
clean worktree gave the same final DEF, byte for byte. Then
``signoff run signoff/porlock_135.toml -j 8`` ran every check on it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (plan of release 1.1)
     - r23 (plan of the grade)
   * - Spare cells
     - 360 in 40 clusters
     - 465 in 45 clusters, 9,943 um2
   * - Spare pins without a via landing (``spare_access.py``)
     - 14 of 1,200 (7 multiplexers, 5 inverters, an AND-OR-invert and a
       flop)
     - 0 of 1,590
   * - Global route overflow
     - 3 tracks on 3 edges
     - 34 tracks on 32 edges
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
   * - Setup, flow's extraction
     - +0.592 ns
     - +0.635 ns
   * - Hold buffers
     - 7,063 um2, 1.0%
     - 4,785 um2, 0.7%
   * - Cell area
     - 720,578 um2
     - 721,059 um2
   * - Utilization
     - 56.9%
     - 56.9%

The blockages take routing room over the spare outputs, and global routing
left 34 tracks of overflow on 32 edges against 3 on 3. Detailed routing
removed all of it with no violation, so the overflow was not worked on.

Worst paths by group after the ECO, flow's extraction::

   macro reads              0.779  lb1 A_DOUT[28] to lb1.dout[28]
   macro inputs             2.908  u_codebook.u_loader.load_busy to cb1 A_ADDR[4]
   linker                   0.635  u_linker.eligible_row[0] to u_linker.u_scorer.s3_up[8]
   codebook way select      1.195  cb0.dout[16] to u_codebook.u_loader.loader_din[4]
   centroid                 1.260  u_linker.state[1] to u_detector.u_queue.tail_data[14]
   MBIST                    2.965  drb0.dout[39] to drb0.bist_fail
   output and control       0.855  dot_tready to u_dot_out.buffer_count[2]
   crossings                5.838  u_control.clearing to u_ready_sync.first_stage

Sign-off
--------

::

   PASS  lock, design, size, structure, placement, antenna, crossings, grid
   PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes)
   PASS  equiv, bench 17 of 17, parasitics, electrical, slack 78 of 78, corners
   PASS  clocks, constrained, sdc, exceptions, gatesim, coverage, macros, power, rtl
   PASS  lvs          13 of 13 items passed, 973 s
   PASS  routing      6 of 6 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  goals        10 of 10 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for porlock-135: run once with --record, and commit it
   SIGNOFF FAIL porlock-135 (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
     - Recovery, slow
   * - func and mbist
     - +0.357 ns
     - +0.128 ns
     - +2.977 ns
   * - shift
     - +5.500 ns
     - +0.128 ns
     - +2.901 ns
   * - capture
     - +2.135 ns
     - +0.128 ns
     - +2.901 ns

The worst setup path is ``u_linker.bin[0]`` to
``u_linker.u_scorer.s3_up[10]``. Power on the workload run at 7.407 ns is
47.38 mW at the typical corner, and the static drop at that power is 0.258%
on VDD and 0.220% on VSS against the limit of 1.6%. The goals hold the die
and core to the 1.2 outline within 5 nm.

The only failure is the record, because the grade had no recorded figures.
``signoff run signoff/porlock_135.toml -j 8 --record`` then ran every check
again on the same build and wrote its 18 figures to ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS porlock-135: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of the second run equal those of the first. The layout picture
``runs/r23-layout.png`` is drawn from this run's GDS by ``make
layout-picture`` on the grade.
