diff --git a/tb/README.rst b/tb/README.rst
index 87d3ed9..770a561 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -48,6 +48,10 @@ gives its error count and, for a test of a single rule, the rule, and then
 with ``BENCH PASS`` or ``BENCH FAIL`` for the whole run. The twelve runs of
 ``design.json`` take about 9 s of simulation in Verilator.
 
+The bench starts each test as a fork of its own, and a new test must be
+started the same way. Called directly, the tests would be compiled into a
+single function, which takes the C++ compiler about ten minutes.
+
 .. list-table::
    :header-rows: 1
 
diff --git a/tb/porlock_tb.sv b/tb/porlock_tb.sv
index 6d91185..16b3ea5 100644
--- a/tb/porlock_tb.sv
+++ b/tb/porlock_tb.sv
@@ -168,11 +168,12 @@ module porlock_tb;
   int error_count = 0;
   longint cycle_count = 0;
   bit finished = 1'b0;
+  bit stopping = 1'b0;
   string test_names[$];
   int test_first_errors[$];
 
   task automatic note(string message);
-    if (!finished) $display("%12.1f ns  %s", $realtime, message);
+    if (!finished && !stopping) $display("%12.1f ns  %s", $realtime, message);
   endtask
 
   // Rule that a test checks, for its verdict line
@@ -202,6 +203,7 @@ module porlock_tb;
   // Print the verdict once. The simulator may finish the current time step, so later messages are muted.
   task automatic finish_run();
     if (finished) return;
+    stopping = 1'b0;
     $display("FIGURE cycles %0d", cycle_count);
     note($sformatf("%0d records compared, %0d frames, %0d errors", expected_next, trailers_seen, error_count));
     report_tests();
@@ -215,16 +217,23 @@ module porlock_tb;
     end
   endtask
 
+  // Leave the verdict at the error limit to a process of its own. Calling finish_run here would put a copy of it
+  // into every check, and messages stay muted until the verdict, which follows in the same time step.
   task automatic fail(string message);
-    if (finished) return;
+    if (finished || stopping) return;
     error_count++;
     $display("%12.1f ns  ERROR: %s", $realtime, message);
     if (error_count >= ERROR_LIMIT) begin
       note("too many errors, stopping");
-      finish_run();
+      stopping = 1'b1;
     end
   endtask
 
+  initial begin
+    wait (stopping);
+    finish_run();
+  end
+
   // Read the case files
   function automatic bit file_exists(string path);
     int handle;
@@ -2210,22 +2219,24 @@ module porlock_tb;
       void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
       watchdog_deadline = $realtime + watchdog_ns;
 
+      // Run the test as a fork of its own. Called directly, every test would be inlined into the function of this
+      // block, which takes the C++ compiler minutes.
       case (test_name)
-        "workload": run_workload();
-        "backpressure": run_backpressure();
-        "codebook": run_codebook();
-        "resets": run_resets();
-        "mbist": run_mbist();
-        "disable": run_disable();
-        "frames": run_frames();
-        "vote": run_vote();
-        "vote_resets": run_vote_resets();
-        "tilt", "binedge", "texture", "stray": run_plain();
-        "queued_commit": run_queued_commit();
-        "full_codebook": run_full_codebook();
-        "preset_access": run_preset_access();
-        "reset_errors": run_reset_errors();
-        "stopped_tck": run_stopped_tck();
+        "workload": fork run_workload(); join
+        "backpressure": fork run_backpressure(); join
+        "codebook": fork run_codebook(); join
+        "resets": fork run_resets(); join
+        "mbist": fork run_mbist(); join
+        "disable": fork run_disable(); join
+        "frames": fork run_frames(); join
+        "vote": fork run_vote(); join
+        "vote_resets": fork run_vote_resets(); join
+        "tilt", "binedge", "texture", "stray": fork run_plain(); join
+        "queued_commit": fork run_queued_commit(); join
+        "full_codebook": fork run_full_codebook(); join
+        "preset_access": fork run_preset_access(); join
+        "reset_errors": fork run_reset_errors(); join
+        "stopped_tck": fork run_stopped_tck(); join
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
