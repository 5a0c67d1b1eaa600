diff --git a/design.json b/design.json
index 2430016..0b09a6c 100644
--- a/design.json
+++ b/design.json
@@ -52,10 +52,8 @@
     ],
     "plusargs": [
       "+test=workload",
-      "+test=tilt",
-      "+test=binedge",
+      "+test=tilt+binedge+texture",
       "+test=frames",
-      "+test=texture",
       "+test=backpressure",
       "+test=codebook",
       "+test=resets",
diff --git a/tb/README.rst b/tb/README.rst
index ad55644..a490baf 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,8 +38,14 @@ Sign-off builds the bench with the RTL of ``design.json`` and runs each entry of
 a test yourself, build ``porlock_tb`` from the same files, the kit's SRAM models
 with ``FUNCTIONAL`` defined and the kit's cell models, and run it from the
 project root with ``+test=NAME``. The command lines of the four-state simulator
-are kept in ``tools/``. All twelve runs take about 20 s of simulation in
-Verilator.
+are kept in ``tools/``.
+
+Sign-off takes at most twelve runs, so a run can hold several tests, named
+with ``+`` between them (``+test=tilt+binedge+texture``). They run in turn,
+each with its own case and watchdog, and every test after the first starts by
+asserting all three resets. The run ends with one line for each test, which
+gives its error count, and then with ``BENCH PASS`` or ``BENCH FAIL`` for the whole run. The twelve runs of
+``design.json`` take about 9 s of simulation in Verilator.
 
 .. list-table::
    :header-rows: 1
@@ -49,10 +55,10 @@ Verilator.
      - Meaning
    * - ``+test=NAME``
      - ``workload``
-     - The run, from the table below
+     - The test, or tests joined by ``+``, from the table below
    * - ``+case=NAME``
-     - the test's name
-     - Case folder under the case root
+     - the test's case
+     - Case folder under the case root, for every test of the run
    * - ``+cases=DIR``
      - ``tests/cases``
      - Case root, relative to the working folder
@@ -64,7 +70,7 @@ Verilator.
      - Share of cycles with ``dot_tready`` high in ``backpressure``
    * - ``+watchdog_ns=T``
      - scaled to the case
-     - Simulated time after which the run fails
+     - Simulated time after which a test fails
    * - ``+period_ns=T``
      - 8.51
      - ``clk`` period. ``pclk`` is 20 ns and ``tck`` 50 ns, with odd start
@@ -84,7 +90,8 @@ Runs
        window ``power_from_ns`` to ``power_to_ns``, from the first accepted
        pixel to the last record.
    * - ``tilt``, ``binedge``, ``texture``
-     - Nothing. The cases carry the function.
+     - Nothing. The cases carry the function. Sign-off runs the three tests
+       in one run.
    * - ``frames``
      - The case's configuration is committed again two lines into every frame,
        one pixel later in each frame than in the one before, so that the wait
diff --git a/tb/porlock_tb.sv b/tb/porlock_tb.sv
index 53b9efc..3ed66fb 100644
--- a/tb/porlock_tb.sv
+++ b/tb/porlock_tb.sv
@@ -161,16 +161,28 @@ module porlock_tb;
   int error_count = 0;
   longint cycle_count = 0;
   bit finished = 1'b0;
+  string test_names[$];
+  int test_first_errors[$];
 
   task automatic note(string message);
     if (!finished) $display("%12.1f ns  %s", $realtime, message);
   endtask
 
+  // Give each test that ran its error count
+  task automatic report_tests();
+    int errors;
+    foreach (test_first_errors[index]) begin
+      errors = (index + 1 < test_first_errors.size() ? test_first_errors[index + 1] : error_count) - test_first_errors[index];
+      note($sformatf("test %s: %s", test_names[index], errors == 0 ? "passed" : $sformatf("FAILED with %0d error%s", errors, errors == 1 ? "" : "s")));
+    end
+  endtask
+
   // Print the verdict once. The simulator may finish the current time step, so later messages are muted.
   task automatic finish_run();
     if (finished) return;
     $display("FIGURE cycles %0d", cycle_count);
     note($sformatf("%0d records compared, %0d frames, %0d errors", expected_next, trailers_seen, error_count));
+    report_tests();
     finished = 1'b1;
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -206,6 +218,28 @@ module porlock_tb;
     else count = int'(word);
   endtask
 
+  // Forget the case of the test before
+  task automatic clear_case();
+    stream_end = 0;
+    stream_beats = 0;
+    config_count = 0;
+    later_count = 0;
+    later_frame = -1;
+    schedule_count = 0;
+    codebook_count = 0;
+    expected_count = 0;
+    have_results = 1'b0;
+    case_enable = 1'b0;
+    frame_starts = 0;
+    first_frame_start = -1;
+    last_frame_start = 0;
+    first_frame_last_line = -1;
+    first_frame_dots = 0;
+    frame_start_words.delete();
+    line_beats = 0;
+    expected_successes = 0;
+  endtask
+
   task automatic read_case();
     string folder;
     int line_start;
@@ -1650,42 +1684,95 @@ module porlock_tb;
     check_counters(1'b1);
   endtask
 
-  // Choose the run
+  // Reset all three domains between the tests of a run. The port checks resume at the next power-on.
+  task automatic restart_bench();
+    note("asserting all three resets for the next test");
+    reset_checks_on = 1'b0;
+    output_checks_on = 1'b0;
+    count_pixels = 1'b0;
+    ready_percent = 100;
+    gap_percent = 0;
+    @(negedge clk);
+    pix_tvalid = 1'b0;
+    pix_tuser = 1'b0;
+    pix_tlast = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    tap_tms = 1'b1;
+    tap_tdi = 1'b0;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    trst_n = 1'b0;
+    restart_output(1'b1);
+    stream_position = 0;
+    stream_abort = 1'b0;
+  endtask
+
+  task automatic split_tests(string list);
+    int first;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++) begin
+      if (index == list.len() || list[index] == "+") begin
+        test_names.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+  endtask
+
+  // Fail the test that runs past its deadline
+  realtime watchdog_deadline = 0.0;
+
   initial begin
-    real watchdog_ns;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("cases=%s", case_root));
-    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
-    ready_random = xorshift(32'(seed) ^ 32'h9E37_79B9);
-    gap_random = xorshift(32'(seed) ^ 32'h7F4A_7C15);
-    note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, clk_period_ns));
-    read_case();
-
-    // Scale the watchdog
-    watchdog_ns = 3_000_000.0 + 2_000.0 * real'(codebook_count) + 12.0 * clk_period_ns * real'(stream_end);
-    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
-    fork
-      begin
-        #(watchdog_ns);
-        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
+    forever begin
+      #10_000.0;
+      if (watchdog_deadline > 0.0 && $realtime > watchdog_deadline) begin
+        fail($sformatf("watchdog: test %s did not end by %0.0f ns", test_name, watchdog_deadline));
         finish_run();
       end
-    join_none
+    end
+  end
 
-    case (test_name)
-      "workload": run_workload();
-      "backpressure": run_backpressure();
-      "codebook": run_codebook();
-      "resets": run_resets();
-      "mbist": run_mbist();
-      "disable": run_disable();
-      "frames": run_frames();
-      "vote": run_vote();
-      "vote_resets": run_vote_resets();
-      "tilt", "binedge", "texture": run_plain();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+  // Choose the tests of the run, which are joined by "+" and run in turn
+  initial begin
+    real watchdog_ns;
+    string test_list;
+    test_list = test_name;
+    void'($value$plusargs("test=%s", test_list));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", case_root));
+    split_tests(test_list);
+
+    foreach (test_names[index]) begin
+      test_name = test_names[index];
+      if (index > 0) restart_bench();
+      test_first_errors.push_back(error_count);
+      if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
+      ready_random = xorshift(32'(seed) ^ 32'h9E37_79B9);
+      gap_random = xorshift(32'(seed) ^ 32'h7F4A_7C15);
+      note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, clk_period_ns));
+      clear_case();
+      read_case();
+
+      // Scale the watchdog
+      watchdog_ns = 3_000_000.0 + 2_000.0 * real'(codebook_count) + 12.0 * clk_period_ns * real'(stream_end);
+      void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
+      watchdog_deadline = $realtime + watchdog_ns;
+
+      case (test_name)
+        "workload": run_workload();
+        "backpressure": run_backpressure();
+        "codebook": run_codebook();
+        "resets": run_resets();
+        "mbist": run_mbist();
+        "disable": run_disable();
+        "frames": run_frames();
+        "vote": run_vote();
+        "vote_resets": run_vote_resets();
+        "tilt", "binedge", "texture": run_plain();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     finish_run();
   end
 
