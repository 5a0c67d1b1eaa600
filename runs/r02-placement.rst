r02: first placement on the planned floorplan
=============================================

Commit f15188a, NUM_CANDIDATES = 10, ``make place`` with 8 threads. The
netlist was synthesized, the scan flops swapped after the floorplan, the
eight chains stitched in placement order after the first global placement,
and the design repaired and legalized. Timing is at the slow corner with the
flow constraints, 5% OCV derates and 255 ps of setup uncertainty on clk, by
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 39,937
   * - Cell area
     - 679,397 um2
   * - Utilization (cells and macros over the core)
     - 57.1%
   * - Worst setup slack
     - +0.806 ns (asynchronous group), +0.95 ns (clk group)
   * - Worst hold slack
     - +0.49 ns
   * - Scan chains
     - 8 chains of 747 flops, 2 lockup latches in chain 7

The worst path of the clk group is the codebook read, from
``cb1.g_512x64.u_macro`` to ``cb1.dout[0]``, which is the macro's 6.45 ns
clock-to-output at the slow corner. The clock tree will clock the macros about
0.8 ns early, which adds that much to this path. The worst path overall is
test_mode through the reset multiplexer to the recovery check of a linker
flop, which only matters in the test modes, where test_mode is static.

The placement picture (``r02-placement.png``) shows the four rows of the
plan, with the logic of band A under the line buffers, the linker and vote on
the channel between drb1 and vb0, and band B above the codebook. The control
corner in the south-west holds the register file, the TAP and MBIST.

The congestion picture (``r02-congestion.png``) is the placement's wire
estimate. The channel between the drb pair and the vote buffers, and band B
under it, are the warmest areas, with the estimate near 60 to 70% in a few
columns. Global routing was not run in this stage.

Utilization is already 57.1% before the clock tree and repair buffers, which
typically add several points. The outline is fixed at RTL freeze from the
scan-inserted cell area, and the present figure gives a core of about
3.25 mm2 by the plan's formula, 1.10 times the present core. The next run
keeps the trial core and takes the design through the clock tree and global
routing, where the congestion estimate of the channel is checked against
real overflow.
