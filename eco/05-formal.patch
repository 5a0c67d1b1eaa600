diff --git a/tb/README.rst b/tb/README.rst
index 0f253a2..6433672 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -300,6 +300,12 @@ every edge of ``clk``, ``pclk`` and ``tck``.
      - The reset of ``round_robin`` moves within FLUSH, where no bin is read,
        which the formal check below proves
 
+In release 1.2 the ``cfg_vote_code`` port moves both linker lines down by
+one, to line 384 for the reset value and line 383 for ``trailer_sent``. The
+mutation check of the 1.2 sign-off left two survivors, the reset-value mutant
+at line 384 and the ``idle_clocks[1]`` mutant of drb0, and the checks here
+cover both.
+
 Idle clocks
 ~~~~~~~~~~~
 
@@ -399,12 +405,17 @@ The check takes these properties of the rest of the block as given:
   codeword three cycles earlier.
 - ``vb_dout``, ``fifo_free``, ``trailer_sent`` and ``clear_start`` are shared,
   because they depend only on outputs that are checked equal.
+- ``cfg_vote_code`` is shared and held for the whole run, at any of its four
+  values, so every ``MIN_AGREE`` setting is covered. The register file can
+  write all four codes, so the value is left free. The code reaches only the
+  flag bit that the record register takes, and no relation reads it in the
+  same cycle, so a held code also covers a commit that changes it.
 
 MBIST and scan are left out. MBIST writes one word into all four entries of a
 bin and is followed by the clear.
 
 The check is an induction over single cycles. Besides the 13 relations on the
-outputs, ``round_robin.sv`` asserts 107 relations that must hold in every
+outputs, ``round_robin.sv`` asserts 111 relations that must hold in every
 reachable state, most of them between the two linkers:
 
 - Equal control of the frame, the cadence and the scorer stages. The stages of
@@ -436,6 +447,9 @@ relations one at a time, each run assuming all of them in the first cycle.
 Together the runs check exactly the same step. A relation that fails or takes
 longer than ``LIMIT`` seconds (default 600) fails the step.
 
+The release 1.1 linker gave these results, when the candidates of S5 were
+still one relation (``s5_picks_renamed``).
+
 .. list-table::
    :header-rows: 1
 
@@ -462,6 +476,36 @@ induction is closed for both mutants: their outputs equal those of the real
 linker in every state reachable from ``rst_n``, under the assumptions listed
 above. The two pointer mutants are therefore proved to change no port.
 
+On the release 1.2 linker ``s5_picks_renamed`` passed for ``reset_value`` in
+4,493 s and gave no answer within 4,800 s for ``trailer_sent``, with the
+solver still running when it was stopped. It is now checked as five
+relations, ``s5_picks_renamed_0`` to ``s5_picks_renamed_4``, one for each
+scorer bin. Together they assert and assume exactly what the single relation
+did, and each one passes in about 15 s. The step thus has 124 relations.
+The release 1.2 results are these.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Check
+     - ``reset_value``
+     - ``trailer_sent``
+   * - Base case (formal tool task, 2 cycles from ``rst_n``)
+     - PASS, 35 s
+     - PASS, 37 s
+   * - Induction step, 124 relations (4 jobs, limit 4,800 s)
+     - PASS, 476 s
+     - PASS, 796 s
+   * - Slowest relation of the step
+     - ``s3_masks_renamed_4``, 244 s
+     - ``s3_masks_renamed_3``, 426 s
+
+The ``double_step`` task fails at step 1 on ``det_entry_renamed`` in 101 s,
+as it must. The step also fails on ``rec_data_same`` within 10 s when the
+copy gets another vote code than the real linker, or when ``cfg_vote_code``
+is left unconnected as in the release 1.1 testbench, so the flag bit of the
+records is compared.
+
 The ``double_step`` task steps the pointer of bin 5 by two in the copy, which
 renames that bin's entries differently at every dot. It runs the step form
 with every relation asserted at once, because a run from reset would need the
@@ -484,7 +528,11 @@ The step runs ``JOBS`` checks at a time (default 3), each for at most
 ``LIMIT`` seconds (default 600), and ``ONLY`` names the relations to check
 when only some are wanted. ``make formal-round-robin`` runs the base cases
 and steps of both mutants with a limit of 4,800 s a relation, and expects
-``double_step`` to fail. It takes about two hours on three cores.
+``double_step`` to fail. On the release 1.1 sources it takes about two hours
+on three cores. ``make formal-round-robin-eco`` applies the
+patches of ``eco/`` and runs the same recipe from ``build/porlock-eco/src``,
+with its logs in ``build/porlock-eco/formal``. It takes about
+25 minutes on four cores (``FORMAL_JOBS=4``).
 
 Note that the scan chains of the netlist do show ``round_robin`` and
 ``idle_clocks``, but the mutation check works on the RTL, where ``scan_out`` is
diff --git a/tb/formal/round_robin.sv b/tb/formal/round_robin.sv
index 7175e58..27d5148 100644
--- a/tb/formal/round_robin.sv
+++ b/tb/formal/round_robin.sv
@@ -15,6 +15,7 @@ module round_robin (
   input wire [8:0]       cfg_pitch,
   input wire [5:0]       cfg_accept,
   input wire [1:0]       cfg_link_lag,
+  input wire [1:0]       cfg_vote_code,
   input wire             frame_start,
   input wire             line_start,
   input wire [10:0]      line_index,
@@ -97,7 +98,7 @@ module round_robin (
   logic              mutant_records_done;
 
   porlock_linker #(.NUM_CANDIDATES(NUM_CANDIDATES)) original (
-    .clk, .rst_n, .cfg_line_pixels, .cfg_pitch, .cfg_accept, .cfg_link_lag,
+    .clk, .rst_n, .cfg_line_pixels, .cfg_pitch, .cfg_accept, .cfg_link_lag, .cfg_vote_code,
     .frame_start, .line_start, .line_index, .frame_lines_done, .frame_height,
     .sweeps_started (original_sweeps), .linker_idle (original_idle),
     .dot_valid, .dot_bin, .dot_record, .dot_ready (original_dot_ready),
@@ -113,7 +114,7 @@ module round_robin (
   );
 
   porlock_linker_mutant #(.NUM_CANDIDATES(NUM_CANDIDATES)) mutant (
-    .clk, .rst_n, .cfg_line_pixels, .cfg_pitch, .cfg_accept, .cfg_link_lag,
+    .clk, .rst_n, .cfg_line_pixels, .cfg_pitch, .cfg_accept, .cfg_link_lag, .cfg_vote_code,
     .frame_start, .line_start, .line_index, .frame_lines_done, .frame_height,
     .sweeps_started (mutant_sweeps), .linker_idle (mutant_idle),
     .dot_valid, .dot_bin, .dot_record, .dot_ready (mutant_dot_ready),
@@ -212,6 +213,17 @@ module round_robin (
     if (!first)
       assume (tracked_bin == tracked_bin_q);
 
+  // Hold the vote code for the run. It reaches only the record register, so
+  // a constant code also covers a commit that changes it.
+  logic [1:0] cfg_vote_code_q;
+
+  always_ff @(posedge clk)
+    cfg_vote_code_q <= cfg_vote_code;
+
+  always_comb
+    if (!first)
+      assume (cfg_vote_code == cfg_vote_code_q);
+
   // Mark the tracked bin dirty from a change of its offset until the clear
   // has written zero to all four entries in both linkers
   logic [1:0] tracked_offset;
@@ -662,7 +674,13 @@ module round_robin (
     `HOLD(s3_masks_renamed_3, masks_3_ok[3])
     `HOLD(s3_masks_renamed_4, masks_3_ok[4])
     `HOLD(s4_picks_renamed, &picks_4_ok)
-    `HOLD(s5_picks_renamed, &picks_5_ok)
+    // Check S5 bin by bin. All five bins in one relation gave no answer
+    // within 4,800 s on the release 1.2 linker.
+    `HOLD(s5_picks_renamed_0, picks_5_ok[0])
+    `HOLD(s5_picks_renamed_1, picks_5_ok[1])
+    `HOLD(s5_picks_renamed_2, picks_5_ok[2])
+    `HOLD(s5_picks_renamed_3, picks_5_ok[3])
+    `HOLD(s5_picks_renamed_4, picks_5_ok[4])
     `HOLD(s6_nodes_renamed, &nodes_6_ok)
   end
 
