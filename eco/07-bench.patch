diff --git a/design.json b/design.json
index 2430016..e8bf360 100644
--- a/design.json
+++ b/design.json
@@ -52,17 +52,16 @@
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
       "+test=mbist",
       "+test=disable",
       "+test=vote",
-      "+test=vote_resets"
+      "+test=vote_resets",
+      "+test=queued_commit+full_codebook"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/README.rst b/tb/README.rst
index ad55644..a09b9e0 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,8 +38,15 @@ Sign-off builds the bench with the RTL of ``design.json`` and runs each entry of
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
+gives its error count and, for a test of a single rule, the rule, and then
+with ``BENCH PASS`` or ``BENCH FAIL`` for the whole run. The twelve runs of
+``design.json`` take about 9 s of simulation in Verilator.
 
 .. list-table::
    :header-rows: 1
@@ -49,10 +56,10 @@ Verilator.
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
@@ -64,7 +71,7 @@ Verilator.
      - Share of cycles with ``dot_tready`` high in ``backpressure``
    * - ``+watchdog_ns=T``
      - scaled to the case
-     - Simulated time after which the run fails
+     - Simulated time after which a test fails
    * - ``+period_ns=T``
      - 8.51
      - ``clk`` period. ``pclk`` is 20 ns and ``tck`` 50 ns, with odd start
@@ -84,7 +91,8 @@ Runs
        window ``power_from_ns`` to ``power_to_ns``, from the first accepted
        pixel to the last record.
    * - ``tilt``, ``binedge``, ``texture``
-     - Nothing. The cases carry the function.
+     - Nothing. The cases carry the function. Sign-off runs the three tests
+       in one run.
    * - ``frames``
      - The case's configuration is committed again two lines into every frame,
        one pixel later in each frame than in the one before, so that the wait
@@ -150,6 +158,45 @@ record still comes from ``expected.memh``. ``resets`` compares the records that
 left before ``rst_n`` with the start of ``expected.memh`` and then streams the
 whole case again from frame 0.
 
+Tests of single rules
+~~~~~~~~~~~~~~~~~~~~~
+
+Each test below checks one rule of *Porlock-SLD specification* or
+*Porlock-SLD interface*, which its verdict line names. The run
+``queued_commit+full_codebook`` holds them, and neither streams a case. The
+last sentence of each row gives the failure that the test reports on RTL that
+breaks the rule in the way named.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Test
+     - Stimulus and checks
+   * - ``queued_commit``
+     - From decoding disabled and idle, ``CTRL`` 1, ``COMMIT``, ``COMMIT``
+       and ``CTRL`` 0 are written back to back, each setup phase in the cycle
+       after the access phase before it, so that the second ``COMMIT`` is
+       written while the first is in flight. The sequence is repeated with an
+       ID read between the two ``COMMIT`` writes and with one between the
+       second and ``CTRL`` 0, and each of the three starts in four successive
+       ``pclk`` cycles to move the ``clk`` edges against ``pclk``. Once
+       ``COMMIT`` reads 0 and ``STATUS`` bit 2 is clear, ``STATUS`` bit 0 must
+       read 1, and again 100 ``pclk`` cycles later, and a later ``COMMIT``
+       must disable decoding. RTL that takes the snapshot of a ``COMMIT``
+       written in flight only when it sends it fails with ``STATUS`` bit 0
+       reading 0.
+   * - ``full_codebook``
+     - A clear, then 2,048 inserts of codewords whose hash pairs (h0, h1) are
+       (i, i), (i, i + 1), (i, i + 2) and (i, i + 3) modulo 512, for i from 0
+       to 511. The bench finds each codeword from the hashes of *Porlock-SLD
+       specification*, Codeword lookup. The first two sets fill way 0 and the
+       other two way 1, so every insert must report success with 0 moves.
+       ``CODEBOOK_COUNT`` must read 2,047 before the last insert and the
+       number of inserts after every 512, ``STATUS`` bit 3 must read 0, and
+       one more insert must report full and leave the count at 2,048. RTL
+       with an 11-bit count fails with ``CODEBOOK_COUNT`` reading 0 after the
+       last insert.
+
 Cases
 -----
 
diff --git a/tb/porlock_tb.sv b/tb/porlock_tb.sv
index 53b9efc..dc82b42 100644
--- a/tb/porlock_tb.sv
+++ b/tb/porlock_tb.sv
@@ -10,6 +10,7 @@ module porlock_tb;
   localparam int STREAM_LIMIT = 1 << 22;
   localparam int EXPECTED_LIMIT = 1 << 18;
   localparam int CODEBOOK_LIMIT = 4096;
+  localparam int CODEBOOK_SLOTS = 2048;
   localparam int CONFIG_LIMIT = 1024;
   localparam int ERROR_LIMIT = 20;
   localparam int CLEAR_CYCLES = 512;
@@ -161,16 +162,40 @@ module porlock_tb;
   int error_count = 0;
   longint cycle_count = 0;
   bit finished = 1'b0;
+  string test_names[$];
+  int test_first_errors[$];
 
   task automatic note(string message);
     if (!finished) $display("%12.1f ns  %s", $realtime, message);
   endtask
 
+  // Rule that a test checks, for its verdict line
+  function automatic string test_rule(string name);
+    case (name)
+      "queued_commit": return "Porlock-SLD interface, Requests that meet: COMMIT sends a snapshot of the register file taken when it is written";
+      "full_codebook": return "Porlock-SLD interface, Registers: CODEBOOK_COUNT holds the entries loaded, 2,048 with both ways full";
+      default: return "";
+    endcase
+  endfunction
+
+  // Give each test that ran its error count
+  task automatic report_tests();
+    int errors;
+    string rule;
+    foreach (test_first_errors[index]) begin
+      errors = (index + 1 < test_first_errors.size() ? test_first_errors[index + 1] : error_count) - test_first_errors[index];
+      rule = test_rule(test_names[index]);
+      note($sformatf("test %s: %s%s", test_names[index], errors == 0 ? "passed" : $sformatf("FAILED with %0d error%s", errors, errors == 1 ? "" : "s"),
+                     rule == "" ? "" : {", ", rule}));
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
@@ -206,6 +231,28 @@ module porlock_tb;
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
@@ -1650,42 +1697,302 @@ module porlock_tb;
     check_counters(1'b1);
   endtask
 
-  // Choose the run
+  // Run APB transfers back to back, each setup phase in the cycle after the access phase before it
+  typedef struct {
+    bit write;
+    logic [11:0] address;
+    logic [31:0] data;
+  } apb_access_t;
+
+  apb_access_t burst[$];
+  logic [31:0] burst_read_data[$];
+  logic burst_errors[$];
+  int burst_edges[$];
+  realtime burst_times[$];
+
+  task automatic apb_back_to_back();
+    int waited;
+    int edges;
+    burst_read_data.delete();
+    burst_errors.delete();
+    burst_edges.delete();
+    burst_times.delete();
+    edges = 0;
+    @(negedge pclk);
+    foreach (burst[index]) begin
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = burst[index].write;
+      apb_paddr = burst[index].address;
+      apb_pwdata = burst[index].write ? burst[index].data : 32'h0;
+      @(negedge pclk);
+      apb_penable = 1'b1;
+      waited = 0;
+      do begin
+        @(posedge pclk);
+        waited++;
+      end while (apb_pready !== 1'b1 && waited < 1000);
+      if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h not completed after %0d cycles", burst[index].address, waited));
+      edges += 1 + waited;
+      burst_read_data.push_back(apb_prdata);
+      burst_errors.push_back(apb_pslverr);
+      burst_edges.push_back(edges);
+      burst_times.push_back($realtime);
+      @(negedge pclk);
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+  endtask
+
+  function automatic string register_name(logic [11:0] address);
+    case (address)
+      REG_ID: return "ID";
+      REG_CTRL: return "CTRL";
+      REG_COMMIT: return "COMMIT";
+      REG_STATUS: return "STATUS";
+      REG_LOAD_CMD: return "LOAD_CMD";
+      REG_CODEBOOK_COUNT: return "CODEBOOK_COUNT";
+      REG_FRAME_COUNT: return "FRAME_COUNT";
+      REG_LAST_DOTS: return "LAST_DOTS";
+      REG_LAST_DECODED: return "LAST_DECODED";
+      REG_LAST_FLAGGED: return "LAST_FLAGGED";
+      REG_DROPPED_PEAKS: return "DROPPED_PEAKS";
+      REG_ERRORS: return "ERRORS";
+      default: return $sformatf("%03h", address);
+    endcase
+  endfunction
+
+  task automatic wait_commit_applied(string what);
+    wait_commit_taken();
+    wait_status(STATUS_COMMIT_PENDING, 1'b0, 20_000.0, what);
+  endtask
+
+  // Write CTRL 1, COMMIT, COMMIT and CTRL 0 back to back from disabled and idle, with an ID read between
+  // the COMMITs or after them. The second COMMIT is written while the first is in flight, so its snapshot
+  // holds CTRL 1, and CTRL 0 waits for a later COMMIT. Each sequence starts in four successive pclk cycles,
+  // which moves the clk edges by about a third of a clk period against pclk each time.
+  task automatic run_queued_commit();
+    logic [31:0] status;
+    string places[3] = '{"no read", "an ID read between the COMMITs", "an ID read between the second COMMIT and CTRL 0"};
+    string timeline;
+    string failed;
+    int first_commit;
+    real phase;
+    power_on();
+    wait_ready("after power-on");
+    for (int variant = 0; variant < 3; variant++) begin
+      failed = "";
+      for (int start = 0; start < 4; start++) begin
+        apb_read(REG_STATUS, status);
+        if (status[STATUS_ENABLED] !== 1'b0 || status[STATUS_FRAME] !== 1'b0 || status[STATUS_COMMIT_PENDING] !== 1'b0)
+          fail($sformatf("STATUS %08h before the sequence, expected decoding disabled and idle", status));
+        repeat (start) @(posedge pclk);
+
+        // Write the sequence back to back
+        burst.delete();
+        burst.push_back('{1'b1, REG_CTRL, 32'd1});
+        burst.push_back('{1'b1, REG_COMMIT, 32'd1});
+        if (variant == 1) burst.push_back('{1'b0, REG_ID, 32'd0});
+        burst.push_back('{1'b1, REG_COMMIT, 32'd1});
+        if (variant == 2) burst.push_back('{1'b0, REG_ID, 32'd0});
+        burst.push_back('{1'b1, REG_CTRL, 32'd0});
+        apb_back_to_back();
+        first_commit = burst_edges[1];
+        timeline = "";
+        foreach (burst[index]) begin
+          timeline = {timeline, $sformatf(", %s %s at t", burst[index].write ? "write" : "read", register_name(burst[index].address))};
+          if (burst_edges[index] != first_commit)
+            timeline = {timeline, $sformatf(" %s %0d", burst_edges[index] > first_commit ? "+" : "-",
+                                            burst_edges[index] > first_commit ? burst_edges[index] - first_commit
+                                                                               : first_commit - burst_edges[index])};
+          if (burst_errors[index] !== 1'b0)
+            fail($sformatf("PSLVERR on the %s of %s", burst[index].write ? "write" : "read", register_name(burst[index].address)));
+          if (!burst[index].write && burst_read_data[index] !== ID_VALUE)
+            fail($sformatf("ID reads %08h in the sequence, expected %08h", burst_read_data[index], ID_VALUE));
+        end
+        phase = burst_times[1] - 1.37;
+        phase = phase - clk_period_ns * $floor(phase / clk_period_ns);
+        note($sformatf("back to back with %s, clk edge %0.2f ns before t%s", places[variant], phase, timeline));
+
+        // Check the snapshot of the second COMMIT, at once and after a while
+        wait_commit_applied("both commits applied");
+        apb_read(REG_STATUS, status);
+        if (status[STATUS_ENABLED] === 1'b1) begin
+          repeat (100) @(posedge pclk);
+          apb_read(REG_STATUS, status);
+        end
+        if (status[STATUS_ENABLED] !== 1'b1) begin
+          failed = {failed, $sformatf(" %0.2f ns", phase)};
+          note($sformatf("STATUS %08h, decoding disabled", status));
+        end else note($sformatf("STATUS %08h, decoding enabled by the snapshot of the second COMMIT", status));
+        apb_expect(REG_CTRL, 32'd0, "CTRL after the sequence");
+
+        // Let a later COMMIT apply CTRL 0
+        apb_write(REG_COMMIT, 32'd1);
+        wait_commit_applied("the later commit applied");
+        wait_status(STATUS_ENABLED, 1'b0, 20_000.0, "decoding disabled by a later COMMIT");
+      end
+      if (failed != "")
+        fail($sformatf("COMMIT snapshot, %s: decoding disabled once both commits had applied, although the second COMMIT was written while CTRL held 1 (clk edge before t:%s)",
+                       places[variant], failed));
+    end
+  endtask
+
+  // Fill both ways with inserts that need no move. Hash pairs (i, i) and (i, i + 1) fill the two slots of way 0
+  // word i, and (i, i + 2) and (i, i + 3) those of way 1 word i + 2 and i + 3.
+  task automatic run_full_codebook();
+    logic [31:0] value;
+    logic [31:0] result;
+    logic [17:0] codeword;
+    int entry;
+    int wrong;
+    power_on();
+    wait_ready("after power-on");
+    apb_read(REG_STATUS, value);
+    if (value[STATUS_ENABLED] !== 1'b0) fail($sformatf("STATUS %08h after power-on, expected decoding disabled", value));
+    clear_codebook();
+
+    wrong = 0;
+    for (int step = 0; step < 4; step++) begin
+      note($sformatf("inserting 512 codewords with hash pairs (i, i + %0d)", step));
+      for (int index = 0; index < 512; index++) begin
+        entry = step * 512 + index;
+        codeword = codeword_of_hashes(9'(index), 9'(index + step));
+        if (entry == CODEBOOK_SLOTS - 1) apb_expect(REG_CODEBOOK_COUNT, 32'(entry), "CODEBOOK_COUNT before the last insert");
+        apb_write(REG_LOAD_CODEWORD, {14'h0, codeword});
+        apb_write(REG_LOAD_COLUMN, 32'(entry));
+        apb_write(REG_LOAD_CMD, LOAD_INSERT);
+        wait_load(result);
+        if (result[3:1] !== RESULT_SUCCESS || result[15:8] !== 8'd0) begin
+          wrong++;
+          if (wrong <= 3)
+            fail($sformatf("insert %0d (codeword %05h) reported %0d with %0d moves, expected success with 0 moves",
+                           entry, codeword, result[3:1], result[15:8]));
+        end
+      end
+      apb_read(REG_CODEBOOK_COUNT, value);
+      note($sformatf("CODEBOOK_COUNT reads %0d after %0d inserts", value, entry + 1));
+      if (value !== 32'(entry + 1))
+        fail($sformatf("CODEBOOK_COUNT reads %0d after %0d inserts that reported success%s", value, entry + 1,
+                       entry + 1 == CODEBOOK_SLOTS ? ", which fill all 2,048 slots" : ""));
+    end
+    if (wrong > 3) fail($sformatf("%0d inserts in all did not report success with 0 moves", wrong));
+    apb_read(REG_STATUS, value);
+    if (value[STATUS_CODEBOOK_EMPTY] !== 1'b0) fail($sformatf("STATUS %08h shows an empty codebook with every slot loaded", value));
+
+    // Insert into the full codebook
+    codeword = codeword_of_hashes(9'd0, 9'd4);
+    apb_write(REG_LOAD_CODEWORD, {14'h0, codeword});
+    apb_write(REG_LOAD_COLUMN, 32'd0);
+    apb_write(REG_LOAD_CMD, LOAD_INSERT);
+    wait_load(result);
+    note($sformatf("one more insert (codeword %05h) reported %0d with %0d moves", codeword, result[3:1], result[15:8]));
+    if (result[3:1] !== RESULT_FULL) fail($sformatf("an insert into the full codebook reported %0d, expected full", result[3:1]));
+    apb_expect(REG_CODEBOOK_COUNT, 32'(CODEBOOK_SLOTS), "CODEBOOK_COUNT after an insert that found the codebook full");
+  endtask
+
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
+  // Case folder of a test, empty for a test that makes its own stimulus
+  function automatic string default_case(string name);
+    case (name)
+      "queued_commit", "full_codebook": return "";
+      default: return name;
+    endcase
+  endfunction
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
+      if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
+      ready_random = xorshift(32'(seed) ^ 32'h9E37_79B9);
+      gap_random = xorshift(32'(seed) ^ 32'h7F4A_7C15);
+      note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name == "" ? "none" : case_name,
+                     seed, clk_period_ns));
+      clear_case();
+      if (case_name != "") read_case();
+
+      // Scale the watchdog
+      watchdog_ns = 3_000_000.0 + 2_000.0 * real'(test_name == "full_codebook" ? CODEBOOK_SLOTS : codebook_count)
+                    + 12.0 * clk_period_ns * real'(stream_end);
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
+        "queued_commit": run_queued_commit();
+        "full_codebook": run_full_codebook();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     finish_run();
   end
 
diff --git a/tb/porlock_tb_pkg.sv b/tb/porlock_tb_pkg.sv
index bb1d5a5..f6884f5 100644
--- a/tb/porlock_tb_pkg.sv
+++ b/tb/porlock_tb_pkg.sv
@@ -39,6 +39,7 @@ package porlock_tb_pkg;
   // STATUS bits
   localparam int STATUS_ENABLED = 0;
   localparam int STATUS_FRAME = 1;
+  localparam int STATUS_COMMIT_PENDING = 2;
   localparam int STATUS_CODEBOOK_EMPTY = 3;
   localparam int STATUS_LOADER_BUSY = 4;
   localparam int STATUS_MBIST_RUNNING = 5;
@@ -49,6 +50,7 @@ package porlock_tb_pkg;
   localparam logic [31:0] LOAD_CLEAR = 32'd2;
   localparam logic [2:0] RESULT_SUCCESS = 3'd1;
   localparam logic [2:0] RESULT_DUPLICATE = 3'd2;
+  localparam logic [2:0] RESULT_FULL = 3'd3;
   localparam logic [2:0] RESULT_REFUSED = 3'd4;
 
   // TAP instructions
@@ -134,6 +136,18 @@ package porlock_tb_pkg;
     return {29'h0, data[2:0]};
   endfunction
 
+  // Find the codeword of a hash pair. h0 xor h1 is h xor xtime(h), which is one-to-one in h.
+  function automatic logic [17:0] codeword_of_hashes(logic [8:0] h0, logic [8:0] h1);
+    logic [8:0] high;
+    logic [8:0] product;
+    high = 9'h0;
+    for (int candidate = 0; candidate < 512; candidate++) begin
+      product = {candidate[7:0], 1'b0} ^ (candidate[8] ? 9'h011 : 9'h000);
+      if ((9'(candidate) ^ product) == (h0 ^ h1)) high = 9'(candidate);
+    end
+    return {high, h0 ^ high};
+  endfunction
+
   // Step a xorshift generator
   function automatic logic [31:0] xorshift(logic [31:0] state);
     logic [31:0] value;
