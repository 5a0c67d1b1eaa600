r01: first synthesis and the candidate count
============================================

Commit d1d2847, the full RTL with every unit and the 12 macros. The linker
parameter NUM_CANDIDATES was overridden in a scratch copy of the tree for the
8 and 10 runs, and synthesis ran with 4 threads at the slow corner with the
flow constraints. Counts exclude buffers and ties, as the sign-off size check
does.

.. list-table::
   :header-rows: 1

   * - NUM_CANDIDATES
     - Logic cells
     - Buffers
     - Registers
     - Cell area (um2)
     - Estimated WNS (ns)
   * - 8
     - 29,009
     - 1,605
     - 5,595
     - 505,601
     - -0.91
   * - 10
     - 32,145
     - 1,799
     - 5,976
     - 551,554
     - -1.16
   * - 12
     - 34,016
     - 1,889
     - 6,233
     - 580,499
     - -1.00

The planned size is about 31,000 cells. Ten candidates come nearest (1,145
over, against 1,991 under at eight), so the block is built with
NUM_CANDIDATES = 10 from commit f15188a on. Ten and twelve both link pitch plus
acceptance up to 16 pixels without shifted dots, and every test case gives the
same records at both values.

The estimated slack is by ideal clocks and fan-out wires before any repair.
The worst estimated path at 10 candidates ran from the scorer's second stage
(``u_linker.u_scorer.s2_half``) through about 27 gates to ``s3_up``. Placement
with repair met it (run r02).

A trial with inferred clock gates (the kit's sg13g2_slgcp_1) gave the same
counts within 1%, because the synthesis keeps every register with its own
enable under the register policy that the equivalence check needs. No
inferred gates are used.
