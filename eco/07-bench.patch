diff --git a/design.json b/design.json
index 2430016..d86c184 100644
--- a/design.json
+++ b/design.json
@@ -52,18 +52,17 @@
     ],
     "plusargs": [
       "+test=workload",
-      "+test=tilt",
-      "+test=binedge",
+      "+test=tilt+binedge+texture+stray",
       "+test=frames",
-      "+test=texture",
-      "+test=stray",
       "+test=backpressure",
       "+test=codebook",
       "+test=resets",
       "+test=mbist",
       "+test=disable",
       "+test=vote",
-      "+test=vote_resets"
+      "+test=vote_resets",
+      "+test=queued_commit+full_codebook",
+      "+test=preset_access+reset_errors+stopped_tck"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/README.rst b/tb/README.rst
index ad55644..87d3ed9 100644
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
    * - ``tilt``, ``binedge``, ``texture``, ``stray``
-     - Nothing. The cases carry the function.
+     - Nothing. The cases carry the function. Sign-off runs the four tests
+       in one run.
    * - ``frames``
      - The case's configuration is committed again two lines into every frame,
        one pixel later in each frame than in the one before, so that the wait
@@ -150,6 +158,81 @@ record still comes from ``expected.memh``. ``resets`` compares the records that
 left before ``rst_n`` with the start of ``expected.memh`` and then streams the
 whole case again from frame 0.
 
+Tests of single rules
+~~~~~~~~~~~~~~~~~~~~~
+
+Each test below checks one rule of *Porlock-SLD specification* or
+*Porlock-SLD interface*, which its verdict line names. Two runs hold them,
+``queued_commit+full_codebook`` and ``preset_access+reset_errors+stopped_tck``.
+Only ``preset_access`` streams a case. The last sentence of each row gives the
+failure that the test reports on RTL that breaks the rule in the way named.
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
+   * - ``preset_access``
+     - The ``vote_resets`` case is streamed, and ``FRAME_COUNT``,
+       ``LAST_DOTS``, ``LAST_DECODED``, ``LAST_FLAGGED``, ``DROPPED_PEAKS``,
+       ``CODEBOOK_COUNT`` and ``STATUS`` are read (3, 107, 42, 65, 0, 102 and
+       0x41). ``presetn`` is then asserted alone for two ``pclk`` cycles,
+       eight times. The first transfer after each release completes on the
+       first edge with ``apb_pready`` high. It is a read of one of the seven,
+       which must return the kept value, or an insert written to
+       ``LOAD_CMD``, which must get PSLVERR, as decoding is enabled, and leave
+       ``LOAD_RESULT`` at 0. All seven are read again after each. RTL that
+       resets its ``pclk`` copy of the clk domain status with ``presetn``
+       fails with the first read returning 0 and the insert taken without
+       PSLVERR and refused.
+   * - ``reset_errors``
+     - ``FRAME_LINES`` 5, ``LINE_PIXELS`` 64 and decoding enabled. Frames of
+       zero pixels whose line 0 ends after 2 to 62 pixels give trailers with
+       the short-line bit alone, which the bench compares. After one, two and
+       three such frames, once ``FRAME_COUNT`` shows them and ``ERRORS`` reads
+       0x08, ones are written to ``ERRORS``, which must then read 0.
+       ``rst_n`` is asserted alone for 16, 28 and 40 ``clk`` cycles, with
+       nothing in flight, and ``ERRORS`` must still read 0 2,000 ``clk``
+       cycles after release. Decoding is committed again after each. RTL that
+       rebuilds ``ERRORS`` from error parities which ``rst_n`` resets fails
+       with ``ERRORS`` reading 0x08 after one and after three frames.
+   * - ``stopped_tck``
+     - With decoding disabled, one Update-DR of MBIST_START with 1, after
+       which ``tck`` stops low in Run-Test/Idle. Once ``STATUS`` bit 5 has
+       risen and fallen, ``rst_n`` is asserted alone for 24 ``clk`` cycles.
+       For 16,000 ``clk`` cycles after the clear, ``STATUS`` bit 5 must read 0
+       and ``pix_tready`` must stay high. ``tck`` then runs again, ``rst_n`` is
+       asserted for 40 cycles, and the Update-DR is made during the clear
+       after it, with ``tck`` stopped once more. MBIST must run once after the
+       clear, with no run in the 16,000 cycles after it nor after a further
+       ``rst_n`` of 16 cycles. RTL that takes a start request it has already
+       served as new after ``rst_n`` fails with a second run after each
+       ``rst_n``.
+
 Cases
 -----
 
@@ -262,8 +345,10 @@ reading below.
        length of the clear, and no pixel may be accepted within them.
    * - ``STATUS`` during ``rst_n``
      - Bit 6 must read 0 within 4 us of assertion and then read 0 until the
-       clear has finished. The bench holds ``rst_n`` until it reads 0,
-       because the status crosses by handshake.
+       clear has finished. Where a test reads ``STATUS`` during ``rst_n``,
+       it holds ``rst_n`` until bit 6 reads 0, because the status crosses by
+       handshake. The short ``rst_n`` pulses of ``reset_errors`` and
+       ``stopped_tck`` read nothing while ``rst_n`` is low.
    * - End of an MBIST run
      - Done is set after the clear that follows the run, so ``STATUS`` read
        right after the first ``MBIST_STATUS`` that shows Done must show bit 6
@@ -280,6 +365,13 @@ reading below.
      - Reports anything but refused.
    * - Case without ``load_results.memh``
      - Every load must report success.
+   * - First access after ``presetn``
+     - The transfer whose setup phase starts with the release of
+       ``presetn`` completes on the first edge with ``apb_pready`` high, and
+       is the first access.
+   * - ``pix_tready`` while decoding is disabled
+     - High at every ``clk`` edge once the clear after ``rst_n`` has finished,
+       unless MBIST runs, because every pixel is accepted and dropped.
 
 Surviving mutants
 -----------------
diff --git a/tb/porlock_tb.sv b/tb/porlock_tb.sv
index 53b9efc..6d91185 100644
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
@@ -110,9 +111,15 @@ module porlock_tb;
     forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
   end
 
+  // Stop tck low while tck_running is clear, as IEEE 1149.1 allows in a stable state
+  bit tck_running = 1'b1;
+
   initial begin
     #7.93;
-    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
+    forever begin
+      #(TCK_PERIOD_NS / 2.0);
+      if (tck_running || tck) tck = ~tck;
+    end
   end
 
   // Case contents
@@ -161,16 +168,43 @@ module porlock_tb;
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
+      "preset_access": return "Porlock-SLD specification, Resets: presetn keeps the counters and status of the clk domain";
+      "reset_errors": return "Porlock-SLD specification, Resets: rst_n leaves the register file, and so ERRORS, unaffected";
+      "stopped_tck": return "Porlock-SLD interface, TAP: only Update-DR with 1 in MBIST_START starts MBIST";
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
@@ -206,6 +240,28 @@ module porlock_tb;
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
@@ -1650,42 +1706,529 @@ module porlock_tb;
     check_counters(1'b1);
   endtask
 
-  // Choose the run
-  initial begin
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
+  // Assert presetn for two pclk cycles after three frames, and make each first access after release in turn
+  task automatic run_preset_access();
+    logic [11:0] addresses[7] = '{REG_FRAME_COUNT, REG_LAST_DOTS, REG_LAST_DECODED, REG_LAST_FLAGGED, REG_DROPPED_PEAKS,
+                                  REG_CODEBOOK_COUNT, REG_STATUS};
+    logic [31:0] kept[7];
+    logic [31:0] value;
+    logic error;
+    prepare(codebook_count);
+    stream_play(0, stream_end);
+    finish_stream();
+    check_counters(1'b0);
+
+    // Read the values that presetn must keep
+    foreach (addresses[index]) begin
+      apb_read(addresses[index], kept[index]);
+      note($sformatf("%s reads %08h before presetn", register_name(addresses[index]), kept[index]));
+    end
+    if (kept[6][STATUS_ENABLED] !== 1'b1 || kept[6][STATUS_READY] !== 1'b1)
+      fail($sformatf("STATUS %08h after the case, expected decoding enabled and the clk domain ready", kept[6]));
+
+    for (int access = 0; access <= 7; access++) begin
+      @(negedge pclk);
+      presetn = 1'b0;
+      @(negedge pclk);
+
+      // Release presetn with the setup phase, so that the transfer completes on the first edge with apb_pready high
+      if (access < 7) begin
+        apb_transfer(1'b0, addresses[access], 32'h0, 1'b1, value, error);
+        if (value !== kept[access] || error !== 1'b0)
+          fail($sformatf("presetn keeps clk domain values: %s reads %08h with PSLVERR %b as the first access after presetn, expected %08h",
+                         register_name(addresses[access]), value, error, kept[access]));
+        else note($sformatf("%s reads %08h as the first access after presetn", register_name(addresses[access]), value));
+      end else begin
+        apb_transfer(1'b1, REG_LOAD_CMD, LOAD_INSERT, 1'b1, value, error);
+        repeat (50) @(posedge pclk);
+        apb_read(REG_LOAD_RESULT, value);
+        if (error !== 1'b1 || value !== 32'h0)
+          fail($sformatf("presetn keeps clk domain status: an insert as the first access after presetn, with decoding enabled, got PSLVERR %b and left LOAD_RESULT %08h, expected PSLVERR and 00000000",
+                         error, value));
+        else note("an insert as the first access after presetn got PSLVERR and changed nothing");
+      end
+
+      // Read every value again
+      foreach (addresses[index]) apb_expect(addresses[index], kept[index], "after presetn");
+    end
+  endtask
+
+  // Stream one frame of FRAME_LINES 5 and LINE_PIXELS 64 whose line 0 ends after its first short pixels
+  task automatic play_short_line_frame(int short, int number);
+    int position;
+    position = 0;
+    for (int line = 0; line < 5; line++) begin
+      for (int pixel = 0; pixel < (line == 0 ? short : 64); pixel++) begin
+        stream_words[position] = {6'h0, line == 0 && pixel == 0, pixel == (line == 0 ? short : 64) - 1, 8'h00};
+        position++;
+      end
+    end
+    stream_words[position] = 16'hC000;
+    stream_end = position;
+    expected_count++;
+    expected_words[expected_count] = {1'b1, 15'd0, 15'd0, 15'd0, 5'b00010, 10'd0, 3'(number)};
+    note($sformatf("frame %0d of zero pixels, line 0 ending after %0d pixels", number, short));
+    stream_play(0, stream_end);
+    wait_trailers(trailers_seen + 1, "short-line frame");
+  endtask
+
+  // Poll a register until it reads a value. ERRORS and the counters cross from clk with the status.
+  task automatic wait_register(logic [11:0] address, logic [31:0] expected, string what);
+    logic [31:0] value;
+    realtime deadline;
+    deadline = $realtime + 20_000.0;
+    do apb_read(address, value);
+    while (value !== expected && $realtime < deadline);
+    if (value !== expected) fail($sformatf("%s reads %08h %s, expected %08h", register_name(address), value, what, expected));
+    else note($sformatf("%s reads %08h %s", register_name(address), value, what));
+  endtask
+
+  // Clear ERRORS after one, two or three short-line frames, then assert rst_n alone
+  task automatic run_reset_errors();
+    logic [31:0] value;
+    int low_cycles;
+    int frames;
+    power_on();
+    wait_ready("after power-on");
+    apb_write(REG_FRAME_LINES, 32'd5);
+    apb_write(REG_LINE_PIXELS, 32'd64);
+    apb_write(REG_CTRL, 32'd1);
+    apb_write(REG_COMMIT, 32'd1);
+    wait_commit_applied("enable committed");
+    wait_status(STATUS_ENABLED, 1'b1, 20_000.0, "decoding enabled");
+    frames = 0;
+
+    for (int count = 1; count <= 3; count++) begin
+      apb_write(REG_ERRORS, 32'h1F);
+      apb_expect(REG_ERRORS, 32'h00, "ERRORS before the frames");
+      for (int frame = 0; frame < count; frame++) begin
+        play_short_line_frame(2 + (29 * (count + 2 * frame)) % 61, frames);
+        frames++;
+      end
+
+      // Let the counters show every trailer before the clear, so that no error bit arrives after it
+      wait_register(REG_FRAME_COUNT, 32'(frames), "after the short-line frames");
+      wait_register(REG_ERRORS, 32'h08, "after the short-line frames");
+      apb_write(REG_ERRORS, 32'h1F);
+      apb_expect(REG_ERRORS, 32'h00, "ERRORS after writing ones");
+      repeat (200) @(posedge clk);
+
+      // Assert rst_n alone and read ERRORS after the clear
+      low_cycles = 4 + 12 * count;
+      note($sformatf("rst_n low for %0d clk cycles, %0d short-line frames after the last rst_n", low_cycles, frames));
+      @(negedge clk);
+      rst_n = 1'b0;
+      repeat (low_cycles) @(posedge clk);
+      @(negedge clk);
+      rst_n = 1'b1;
+      rst_release_time = $realtime;
+      frames = 0;
+      repeat (2000) @(posedge clk);
+      apb_read(REG_ERRORS, value);
+      if (value !== 32'h0)
+        fail($sformatf("rst_n leaves the register file unaffected: ERRORS reads %08h 2,000 clk cycles after rst_n, cleared before it with no frame since",
+                       value));
+      else note("ERRORS reads 00000000 2,000 clk cycles after rst_n");
+
+      // Enable decoding again, which rst_n returned to its reset value
+      wait_ready("after rst_n");
+      apb_write(REG_COMMIT, 32'd1);
+      wait_commit_applied("enable committed again");
+      wait_status(STATUS_ENABLED, 1'b1, 20_000.0, "decoding enabled again");
+    end
+  endtask
+
+  // Pulse rst_n alone
+  task automatic pulse_rst(int cycles);
+    @(negedge clk);
+    rst_n = 1'b0;
+    rst_assert_time = $realtime;
+    repeat (cycles) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    rst_release_time = $realtime;
+  endtask
+
+  // Start MBIST by one Update-DR and stop tck low after the edge that leaves Update-DR
+  task automatic mbist_start_then_stop_tck();
+    tap_instruction_select(IR_MBIST_START);
+    mbist_start();
+    tck_running = 1'b0;
+    note("Update-DR of MBIST_START with 1, tck stopped low in Run-Test/Idle");
+  endtask
+
+  task automatic wait_mbist_run(string what);
+    realtime started;
+    wait_status(STATUS_MBIST_RUNNING, 1'b1, 60_000.0, {"MBIST running ", what});
+    started = $realtime;
+    wait_status(STATUS_MBIST_RUNNING, 1'b0, 2.0 * clk_period_ns * MBIST_CYCLE_LIMIT, {"MBIST ended ", what});
+    note($sformatf("MBIST ran for about %0.0f clk cycles %s", ($realtime - started) / clk_period_ns, what));
+  endtask
+
+  // Watch STATUS bit 5 and pix_tready for longer than a run
+  task automatic expect_no_mbist_run(string what);
+    logic [31:0] status;
+    int low_cycles;
+    int running_reads;
+    bit watching;
+    wait_ready(what);
+    low_cycles = 0;
+    running_reads = 0;
+    watching = 1'b1;
     fork
       begin
-        #(watchdog_ns);
-        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
-        finish_run();
+        for (int count = 0; count < 16_000; count++) begin
+          @(posedge clk);
+          if (pix_tready !== 1'b1) low_cycles++;
+        end
+        watching = 1'b0;
       end
-    join_none
+      while (watching) begin
+        apb_read(REG_STATUS, status);
+        if (status[STATUS_MBIST_RUNNING] === 1'b1) running_reads++;
+      end
+    join
+    if (running_reads > 0 || low_cycles > 0)
+      fail($sformatf("MBIST starts only by Update-DR: %s, STATUS showed MBIST running in %0d reads and pix_tready was low for %0d of 16,000 clk cycles",
+                     what, running_reads, low_cycles));
+    else note($sformatf("no MBIST run and pix_tready high for 16,000 clk cycles %s", what));
+  endtask
 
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
-      "tilt", "binedge", "texture", "stray": run_plain();
-      default: fail($sformatf("unknown test %s", test_name));
+  // Start MBIST and stop tck, then assert rst_n alone. Repeat with the Update-DR during the clear after rst_n.
+  task automatic run_stopped_tck();
+    logic [31:0] status;
+    power_on();
+    wait_ready("after power-on");
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_ENABLED] !== 1'b0) fail($sformatf("STATUS %08h after power-on, expected decoding disabled", status));
+
+    // Start once and stop tck
+    mbist_start_then_stop_tck();
+    wait_mbist_run("after the Update-DR");
+    note("rst_n low for 24 clk cycles with tck stopped");
+    pulse_rst(24);
+    expect_no_mbist_run("after rst_n with tck stopped since the run");
+
+    // Start during the clear after rst_n
+    tck_running = 1'b1;
+    repeat (20) @(posedge tck);
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_MBIST_RUNNING] !== 1'b0) fail($sformatf("STATUS %08h shows MBIST running once tck runs again", status));
+    note("rst_n low for 40 clk cycles, then Update-DR of MBIST_START during the clear");
+    pulse_rst(40);
+    mbist_start_then_stop_tck();
+    note($sformatf("Update-DR %0.0f clk cycles after rst_n release", ($realtime - rst_release_time) / clk_period_ns));
+    apb_read(REG_STATUS, status);
+    if (status[STATUS_READY] !== 1'b0) fail($sformatf("STATUS %08h right after the Update-DR shows the clear finished", status));
+    wait_mbist_run("after the Update-DR during the clear");
+    expect_no_mbist_run("after that run");
+    note("rst_n low for 16 clk cycles with tck stopped");
+    pulse_rst(16);
+    expect_no_mbist_run("after rst_n with tck stopped since the run");
+    tck_running = 1'b1;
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
+    tck_running = 1'b1;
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
+      "queued_commit", "full_codebook", "reset_errors", "stopped_tck": return "";
+      "preset_access": return "vote_resets";
+      default: return name;
     endcase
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
+  initial begin
+    forever begin
+      #10_000.0;
+      if (watchdog_deadline > 0.0 && $realtime > watchdog_deadline) begin
+        fail($sformatf("watchdog: test %s did not end by %0.0f ns", test_name, watchdog_deadline));
+        finish_run();
+      end
+    end
+  end
+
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
+        "tilt", "binedge", "texture", "stray": run_plain();
+        "queued_commit": run_queued_commit();
+        "full_codebook": run_full_codebook();
+        "preset_access": run_preset_access();
+        "reset_errors": run_reset_errors();
+        "stopped_tck": run_stopped_tck();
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
