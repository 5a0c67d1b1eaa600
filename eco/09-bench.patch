diff --git a/design.json b/design.json
index d86c184..cf2805c 100644
--- a/design.json
+++ b/design.json
@@ -61,7 +61,7 @@
       "+test=disable",
       "+test=vote",
       "+test=vote_resets",
-      "+test=queued_commit+full_codebook",
+      "+test=queued_commit+full_codebook+trst_status+reset_start",
       "+test=preset_access+reset_errors+stopped_tck"
     ]
   },
diff --git a/tb/README.rst b/tb/README.rst
index 770a561..9a55b1e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -167,7 +167,8 @@ Tests of single rules
 
 Each test below checks one rule of *Porlock-SLD specification* or
 *Porlock-SLD interface*, which its verdict line names. Two runs hold them,
-``queued_commit+full_codebook`` and ``preset_access+reset_errors+stopped_tck``.
+``queued_commit+full_codebook+trst_status+reset_start`` and
+``preset_access+reset_errors+stopped_tck``.
 Only ``preset_access`` streams a case. The last sentence of each row gives the
 failure that the test reports on RTL that breaks the rule in the way named.
 
@@ -236,6 +237,24 @@ failure that the test reports on RTL that breaks the rule in the way named.
        ``rst_n`` of 16 cycles. RTL that takes a start request it has already
        served as new after ``rst_n`` fails with a second run after each
        ``rst_n``.
+   * - ``trst_status``
+     - With decoding disabled, one MBIST run, after which ``MBIST_STATUS`` is
+       read. ``trst_n`` is then asserted alone for four ``tck`` cycles, with
+       ``rst_n`` and ``presetn`` high, and the first ``MBIST_STATUS`` read
+       after it must return the same word, with done, pass, the fail map and
+       the cycle count. RTL whose ``tck`` copy of the status is cleared by
+       ``trst_n`` alone was not seen to fail it, because the copy is taken
+       again from the ``clk`` side within a few ``tck`` cycles.
+   * - ``reset_start``
+     - With decoding disabled, the Update-DR of MBIST_START with 1 is made
+       while ``rst_n`` is low (about 94 ``clk`` cycles after it falls), and
+       ``rst_n`` is released 64 cycles after it fell. ``STATUS`` bit 5 must
+       rise after the clear and fall again, ``MBIST_STATUS`` must then show
+       done and pass with an empty fail map, and no further run may follow
+       in the 16,000 ``clk`` cycles after it nor after a further ``rst_n`` of
+       16 cycles. The same is repeated with the Update-DR made during the
+       clear after an ``rst_n`` of 40 cycles. RTL that drops a start taken
+       while the clear runs fails with ``STATUS`` bit 5 never rising.
 
 Cases
 -----
diff --git a/tb/porlock_tb.sv b/tb/porlock_tb.sv
index 16b3ea5..ee6df76 100644
--- a/tb/porlock_tb.sv
+++ b/tb/porlock_tb.sv
@@ -184,6 +184,8 @@ module porlock_tb;
       "preset_access": return "Porlock-SLD specification, Resets: presetn keeps the counters and status of the clk domain";
       "reset_errors": return "Porlock-SLD specification, Resets: rst_n leaves the register file, and so ERRORS, unaffected";
       "stopped_tck": return "Porlock-SLD interface, TAP: only Update-DR with 1 in MBIST_START starts MBIST";
+      "trst_status": return "Porlock-SLD specification, Resets: trst_n alone keeps MBIST_STATUS";
+      "reset_start": return "Porlock-SLD interface, Requests that meet: an MBIST start written while rst_n is low or during the clear runs once after the clear";
       default: return "";
     endcase
   endfunction
@@ -2132,6 +2134,72 @@ module porlock_tb;
     tck_running = 1'b1;
   endtask
 
+  // Read MBIST_STATUS after a run, assert trst_n alone for four tck cycles, and read it again from Run-Test/Idle
+  task automatic run_trst_status();
+    logic [31:0] status;
+    logic [31:0] kept;
+    logic tdo;
+    realtime capture_time;
+    power_on();
+    wait_ready("after power-on");
+    mbist_start();
+    wait_mbist_run("after the Update-DR");
+    mbist_status(kept, capture_time);
+    note($sformatf("MBIST_STATUS %08h before trst_n", kept));
+    if (kept[MBIST_DONE] !== 1'b1 || kept[MBIST_PASS] !== 1'b1 || kept[MBIST_RUNNING] !== 1'b0)
+      fail($sformatf("MBIST_STATUS %08h after the run, expected done and pass", kept));
+
+    @(negedge tck);
+    trst_n = 1'b0;
+    note("trst_n low for 4 tck cycles with rst_n and presetn high");
+    repeat (4) @(posedge tck);
+    release_trst();
+    tap_step(1'b0, 1'b0, tdo);
+    mbist_status(status, capture_time);
+    if (status !== kept)
+      fail($sformatf("trst_n alone keeps MBIST_STATUS: the first read after trst_n gives %08h, expected %08h", status, kept));
+    else note($sformatf("MBIST_STATUS reads %08h as the first read after trst_n", status));
+  endtask
+
+  // Check one run with pass after the clear, then no further run, also across another rst_n
+  task automatic expect_one_mbist_run(string what);
+    logic [31:0] status;
+    realtime capture_time;
+    wait_mbist_run(what);
+    mbist_status(status, capture_time);
+    if (status[MBIST_DONE] !== 1'b1 || status[MBIST_PASS] !== 1'b1 || status[MBIST_REFUSED] !== 1'b0 || status[27:16] !== 12'h0)
+      fail($sformatf("MBIST run %s ended with MBIST_STATUS %08h, expected done and pass", what, status));
+    else note($sformatf("MBIST_STATUS %08h after the run %s", status, what));
+    expect_no_mbist_run({"after the run ", what});
+    note("rst_n low for 16 clk cycles");
+    pulse_rst(16);
+    expect_no_mbist_run({"after rst_n following the run ", what});
+  endtask
+
+  // Write MBIST_START while rst_n is asserted, then during the clear after rst_n
+  task automatic run_reset_start();
+    logic [31:0] status;
+    power_on();
+    wait_ready("after power-on");
+
+    // Start while rst_n is asserted
+    @(negedge clk);
+    rst_n = 1'b0;
+    rst_assert_time = $realtime;
+    mbist_start();
+    note($sformatf("Update-DR of MBIST_START with 1 %0.0f clk cycles after rst_n fell", ($realtime - rst_assert_time) / clk_period_ns));
+    release_rst_after(64);
+    expect_one_mbist_run("started while rst_n was asserted");
+
+    // Start during the clear
+    note("rst_n low for 40 clk cycles, then Update-DR of MBIST_START during the clear");
+    pulse_rst(40);
+    mbist_start();
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_READY] !== 1'b0) fail($sformatf("STATUS %08h right after the Update-DR shows the clear finished", status));
+    expect_one_mbist_run("started during the clear after rst_n");
+  endtask
+
   // Reset all three domains between the tests of a run. The port checks resume at the next power-on.
   task automatic restart_bench();
     note("asserting all three resets for the next test");
@@ -2161,7 +2229,7 @@ module porlock_tb;
   // Case folder of a test, empty for a test that makes its own stimulus
   function automatic string default_case(string name);
     case (name)
-      "queued_commit", "full_codebook", "reset_errors", "stopped_tck": return "";
+      "queued_commit", "full_codebook", "reset_errors", "stopped_tck", "trst_status", "reset_start": return "";
       "preset_access": return "vote_resets";
       default: return name;
     endcase
@@ -2237,6 +2305,8 @@ module porlock_tb;
         "preset_access": fork run_preset_access(); join
         "reset_errors": fork run_reset_errors(); join
         "stopped_tck": fork run_stopped_tck(); join
+        "trst_status": fork run_trst_status(); join
+        "reset_start": fork run_reset_start(); join
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
