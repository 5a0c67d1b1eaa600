diff --git a/design.json b/design.json
index ffa6c07..2430016 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,9 @@
       "+test=codebook",
       "+test=resets",
       "+test=mbist",
-      "+test=disable"
+      "+test=disable",
+      "+test=vote",
+      "+test=vote_resets"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 50ac589..0f253a2 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,6 +21,15 @@ configuration applies, and the writes follow it in the format of
 frame before that one, and the model computes the records of the later frames
 with them. Other runs ignore the file.
 
+A case can instead hold ``schedule.memh``, register writes tied to frames.
+Each word holds the frame in bits 55:48, the phase in bits 47:44, the offset
+in bits 43:32 and the data in bits 31:0. The ``vote`` run makes the writes of
+phase 0 before the frame's start pixel, once the trailer of the frame before
+has arrived, and those of phase 1 two lines into the frame. After each commit
+it waits until ``COMMIT`` reads 0. The model therefore applies a commit of
+phase 0 from that frame and a commit of phase 1 from the next one. Other runs
+ignore the file.
+
 Running
 -------
 
@@ -29,7 +38,8 @@ Sign-off builds the bench with the RTL of ``design.json`` and runs each entry of
 a test yourself, build ``porlock_tb`` from the same files, the kit's SRAM models
 with ``FUNCTIONAL`` defined and the kit's cell models, and run it from the
 project root with ``+test=NAME``. The command lines of the four-state simulator
-are kept in ``tools/``. All eleven runs take about 15 s of simulation in Verilator.
+are kept in ``tools/``. All twelve runs take about 20 s of simulation in
+Verilator.
 
 .. list-table::
    :header-rows: 1
@@ -101,6 +111,26 @@ Runs
        ``pclk`` cycle after release and a check of the reset values.
        ``trst_n`` in mid-frame, followed by IDCODE from the first edge. BYPASS
        through codes 1111 and 0110.
+   * - ``vote``
+     - ID and ``VOTE`` (3) after power-on. Each value 0 to 7 written to
+       ``VOTE``, with bits 31:3 clear and set, must read back as 1, 1, 2, 3,
+       4, 4, 4, 4, with no PSLVERR. Reads and writes of 0x034 must get
+       PSLVERR, the reads with data 0, and the writes must leave ``VOTE``
+       and ``LINK_LAG`` as they were. The frames then run with the writes of
+       ``schedule.memh``, and every scheduled ``VOTE`` write must read back
+       at once.
+   * - ``vote_resets``
+     - ``presetn`` alone in frame 0, asserted in the setup phase of a
+       ``VOTE`` write. ``VOTE`` must read 3 in the first ``pclk`` cycle after
+       release, with the other reset values, while decoding goes on with the
+       committed ``VOTE`` of the case. ``VOTE`` is then written with 2 and no
+       commit. ``trst_n`` alone in Shift-DR of IDCODE in frame 1, followed
+       by IDCODE from the first edge and a ``VOTE`` read (2) in the first
+       ``pclk`` cycle. ``rst_n`` alone once half of the dots of frame 2 have
+       left, followed by a ``VOTE`` read (2, as the register file keeps its
+       values) in the first ``pclk`` cycle after release and a write of 4.
+       After the clear, the codebook is loaded again and the whole case is
+       streamed again with its own writes.
    * - ``mbist``
      - MBIST_START refused while decoding is enabled. A full run with decoding
        disabled and codeword 0 loaded, which puts an entry into word 0 of the
@@ -164,6 +194,19 @@ could depend on the input timing. Run it again after you change either.
    * - ``resets``, ``mbist``, ``disable``
      - One small 128 x 40 frame each. The codebook of ``mbist`` also holds
        codeword 0.
+   * - ``vote``
+     - Six 192 x 64 frames of 10-pixel grids, some tilted by up to 1.5
+       degrees or with jitter, with two or three dots left out of each. Every
+       grid reaches peak row 2 or 3 and peak column 2 or 189, so dots at the
+       border and beside a gap have fewer than four linked neighbours, and
+       each frame gives four different flagged counts under ``MIN_AGREE`` 1
+       to 4. The frames run with ``MIN_AGREE`` 3 (reset), 1,
+       2 and 4 (written as 7), each committed before its frame. Before
+       frame 4, 0 is written without a commit, so frame 4 keeps 4. The
+       commit two lines into frame 4 applies 1 from frame 5.
+   * - ``vote_resets``
+     - Three frames of the same kind, all with ``MIN_AGREE`` 1 from
+       ``config.memh``.
 
 Checks in every run
 -------------------
@@ -183,6 +226,8 @@ Checks in every run
   ``LAST_*`` registers match the last trailer, and ``ERRORS`` holds every
   condition that a trailer reported and clears when ones are written.
 - No control output or read data is unknown once its domain is out of reset.
+- IDCODE reads 0x25D01001 after power-on. Where a run reads ID, it must
+  read 0x504C0102.
 
 Stimulus is driven on falling edges and sampled on rising edges. This keeps
 the bench free of races on a netlist, where the clock tree delays the flops by
diff --git a/tb/porlock_tb.sv b/tb/porlock_tb.sv
index a3e387d..53b9efc 100644
--- a/tb/porlock_tb.sv
+++ b/tb/porlock_tb.sv
@@ -120,6 +120,7 @@ module porlock_tb;
   logic [15:0] stream_words [STREAM_LIMIT];
   logic [43:0] config_words [CONFIG_LIMIT];
   logic [43:0] later_words [CONFIG_LIMIT];
+  logic [55:0] schedule_words [CONFIG_LIMIT];
   logic [31:0] codebook_words [CODEBOOK_LIMIT];
   logic [31:0] result_words [CODEBOOK_LIMIT];
   logic [63:0] expected_words [EXPECTED_LIMIT];
@@ -129,6 +130,7 @@ module porlock_tb;
   int config_count = 0;
   int later_count = 0;
   int later_frame = -1;
+  int schedule_count = 0;
   int codebook_count = 0;
   int expected_count = 0;
   bit have_results = 1'b0;
@@ -284,6 +286,18 @@ module porlock_tb;
         if ($isunknown(later_words[index])) fail($sformatf("config2.memh: unreadable word %0d", index));
     end
 
+    // Read the scheduled writes
+    if (file_exists({folder, "schedule.memh"})) begin
+      $readmemh({folder, "schedule.memh"}, schedule_words);
+      read_count("schedule.memh", 64'(schedule_words[0]), CONFIG_LIMIT, schedule_count);
+      for (int index = 1; index <= schedule_count; index++) begin
+        if ($isunknown(schedule_words[index])) fail($sformatf("schedule.memh: unreadable word %0d", index));
+        else if (schedule_words[index][55:48] >= 8'(frame_starts) || schedule_words[index][47:44] > 4'd1)
+          fail($sformatf("schedule.memh: word %0d names frame %0d phase %0d, the stream has %0d frames",
+                         index, schedule_words[index][55:48], schedule_words[index][47:44], frame_starts));
+      end
+    end
+
     // Read the codebook
     $readmemh({folder, "codebook.memh"}, codebook_words);
     read_count("codebook.memh", 64'(codebook_words[0]), CODEBOOK_LIMIT, codebook_count);
@@ -308,6 +322,7 @@ module porlock_tb;
     note($sformatf("case: %0d beats in %0d words, %0d frame starts, %0d-beat lines, %0d register writes, %0d codebook entries, %0d records to compare",
                    stream_beats, stream_end, frame_starts, line_beats, config_count, codebook_count, expected_count));
     if (later_frame > 0) note($sformatf("case: %0d more register writes apply from frame %0d", later_count - 1, later_frame));
+    if (schedule_count > 0) note($sformatf("case: %0d register writes scheduled between and inside frames", schedule_count));
   endtask
 
   // Compare one record
@@ -928,6 +943,7 @@ module porlock_tb;
     apb_expect(REG_PITCH, 32'd160, when);
     apb_expect(REG_ACCEPT, 32'd32, when);
     apb_expect(REG_LINK_LAG, 32'd2, when);
+    apb_expect(REG_VOTE, VOTE_RESET, when);
   endtask
 
   task automatic write_and_expect(logic [11:0] address, logic [31:0] data, logic [31:0] value);
@@ -955,10 +971,13 @@ module porlock_tb;
     write_and_expect(REG_ACCEPT, 32'hFF, 32'h3F);
     write_and_expect(REG_SYMBOL_THRESHOLDS, 32'hFFFF_FFFF, 32'h001F_1F1F);
     write_and_expect(REG_CTRL, 32'hFFFF_FFFE, 32'h0);
+    write_and_expect(REG_VOTE, 32'd0, 32'd1);
+    write_and_expect(REG_VOTE, 32'hFFFF_FFFF, 32'd4);
+    write_and_expect(REG_VOTE, 32'd2, 32'd2);
 
     // Check refused accesses
-    apb_expect_error(1'b0, 12'h030, 32'h0, "unlisted offset");
-    apb_expect_error(1'b1, 12'h030, 32'h1, "unlisted offset");
+    apb_expect_error(1'b0, REG_UNLISTED, 32'h0, "unlisted offset");
+    apb_expect_error(1'b1, REG_UNLISTED, 32'h1, "unlisted offset");
     apb_expect_error(1'b0, 12'hFFC, 32'h0, "unlisted offset");
     apb_expect_error(1'b1, REG_ID, 32'h0, "read-only register");
     apb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, "read-only register");
@@ -976,6 +995,7 @@ module porlock_tb;
     apb_write(REG_PITCH, 32'd160);
     apb_write(REG_ACCEPT, 32'd32);
     apb_write(REG_LINK_LAG, 32'd2);
+    apb_write(REG_VOTE, VOTE_RESET);
     check_reset_values("after restoring");
   endtask
 
@@ -1419,6 +1439,217 @@ module porlock_tb;
     check_counters(1'b1);
   endtask
 
+  // Check VOTE read-back and the offsets around it
+  task automatic check_vote_register();
+    logic [31:0] value;
+    logic error;
+    note("checking VOTE read-back and the register errors at 030 and 034");
+
+    // Write every value, with and without the ignored bits
+    for (int written = 0; written < 8; written++) begin
+      write_and_expect(REG_VOTE, 32'(written), vote_stored(32'(written)));
+      write_and_expect(REG_VOTE, 32'hFFFF_FFF8 | 32'(written), vote_stored(32'(written)));
+    end
+
+    // Refuse 034 and leave VOTE and LINK_LAG alone. Its write data would change both if it reached them.
+    apb_write(REG_VOTE, 32'd2);
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      apb_transfer(1'b0, REG_UNLISTED, 32'h0, 1'b0, value, error);
+      if (error !== 1'b1 || value !== 32'h0)
+        fail($sformatf("read of %03h returned %08h with PSLVERR %b, expected 00000000 with PSLVERR", REG_UNLISTED, value, error));
+      apb_transfer(1'b1, REG_UNLISTED, 32'hFFFF_FFFC, 1'b0, value, error);
+      if (error !== 1'b1) fail($sformatf("write of %03h got no PSLVERR", REG_UNLISTED));
+    end
+    apb_expect(REG_VOTE, 32'd2, "VOTE after writes to 034");
+    apb_expect(REG_LINK_LAG, 32'd2, "LINK_LAG after writes to 034");
+    write_and_expect(REG_VOTE, VOTE_RESET, VOTE_RESET);
+  endtask
+
+  task automatic wait_trailers(int count, string what);
+    realtime deadline;
+    deadline = $realtime + record_timeout_ns();
+    while (trailers_seen < count) begin
+      @(posedge clk);
+      if ($realtime > deadline) begin
+        fail($sformatf("time-out: %0d of %0d trailers arrived (%s)", trailers_seen, count, what));
+        return;
+      end
+    end
+  endtask
+
+  // Make the scheduled writes of one frame, before its start (phase 0) or two lines into it (phase 1)
+  task automatic scheduled_writes(int frame, int phase);
+    logic [11:0] address;
+    logic [31:0] data;
+    string place;
+    if (phase == 0) place = "before";
+    else place = "two lines into";
+    for (int index = 1; index <= schedule_count; index++) begin
+      if (int'(schedule_words[index][55:48]) != frame || int'(schedule_words[index][47:44]) != phase) continue;
+      address = schedule_words[index][43:32];
+      data = schedule_words[index][31:0];
+      note($sformatf("%s frame %0d: writing %08h to %03h", place, frame, data, address));
+      apb_write(address, data);
+      if (address == REG_COMMIT) wait_commit_taken();
+      else if (address == REG_VOTE) apb_expect(REG_VOTE, vote_stored(data), "VOTE read back at once");
+    end
+  endtask
+
+  // Stream frame by frame with the scheduled writes. Writes before a frame wait for the trailer of the one before.
+  task automatic play_scheduled();
+    int start;
+    int next;
+    for (int frame = 0; frame < frame_starts; frame++) begin
+      start = frame_start_words[frame];
+      next = frame + 1 < frame_starts ? frame_start_words[frame + 1] : stream_end;
+      if (frame == 0) stream_play(0, start);
+      else wait_trailers(frame, $sformatf("before frame %0d", frame));
+      scheduled_writes(frame, 0);
+      fork
+        stream_play(start, next);
+        begin
+          wait (stream_position >= start + 2 * line_beats || stream_position >= next - 1);
+          scheduled_writes(frame, 1);
+        end
+      join
+    end
+  endtask
+
+  task automatic run_vote();
+    power_on();
+    wait_ready("after power-on");
+    apb_expect(REG_ID, ID_VALUE, "ID after power-on");
+    apb_expect(REG_VOTE, VOTE_RESET, "VOTE after power-on");
+    check_vote_register();
+    check_codebook_empty("after reset");
+    load_codebook(1, codebook_count);
+    apply_case_config();
+    play_scheduled();
+    finish_stream();
+    check_counters(1'b1);
+  endtask
+
+  // Reset each domain alone while frames stream, and access VOTE in the first pclk cycle after each release
+  task automatic run_vote_resets();
+    int span;
+    int trailers;
+    int third_first;
+    int third_dots;
+    logic [31:0] value;
+    logic [31:0] case_vote;
+    logic error;
+    logic tdo;
+
+    power_on();
+    wait_ready("after power-on");
+    apb_expect(REG_VOTE, VOTE_RESET, "VOTE after power-on");
+    check_codebook_empty("after reset");
+    load_codebook(1, codebook_count);
+    apply_case_config();
+    apb_read(REG_VOTE, case_vote);
+    note($sformatf("the case runs with VOTE %0d", case_vote));
+    if (frame_starts < 3) begin
+      fail("the case needs three frames, one for each reset");
+      return;
+    end
+    span = (frame_start_words[1] - frame_start_words[0]) / 3;
+
+    // Find the first record of frame 2 and its dots
+    trailers = 0;
+    third_first = 0;
+    for (int index = 1; index <= expected_count && trailers < 2; index++) begin
+      if (expected_words[index][63]) begin
+        trailers++;
+        third_first = index;
+      end
+    end
+    third_dots = 0;
+    while (third_first + third_dots < expected_count && expected_words[third_first + third_dots + 1][63] == 1'b0) third_dots++;
+
+    fork
+      stream_play(0, stream_end);
+      begin
+        // Assert presetn in the setup phase of a VOTE write in frame 0
+        wait (stream_position >= frame_start_words[0] + span);
+        @(negedge pclk);
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b1;
+        apb_paddr = REG_VOTE;
+        apb_pwdata = 32'd4;
+        @(negedge pclk);
+        presetn = 1'b0;
+        apb_psel = 1'b0;
+        apb_pwrite = 1'b0;
+        note("presetn asserted in the setup phase of a VOTE write in frame 0");
+        repeat (5) @(posedge pclk);
+        apb_transfer(1'b0, REG_VOTE, 32'h0, 1'b1, value, error);
+        if (value !== VOTE_RESET || error !== 1'b0)
+          fail($sformatf("VOTE read in the first cycle after presetn returned %08h, PSLVERR %b, expected %08h", value, error, VOTE_RESET));
+        else note($sformatf("VOTE reads %0d in the first cycle after presetn", value));
+        check_reset_values("after presetn in frame 0");
+        apb_read(REG_STATUS, value);
+        if (value[STATUS_ENABLED] !== 1'b1) fail("decoding stopped after presetn");
+
+        // Write VOTE without a commit. The frames keep the committed value of the case.
+        write_and_expect(REG_VOTE, 32'd2, 32'd2);
+
+        // Assert trst_n in Shift-DR of IDCODE in frame 1
+        wait (stream_position >= frame_start_words[1] + span);
+        tap_step(1'b1, 1'b0, tdo);
+        tap_step(1'b0, 1'b0, tdo);
+        tap_step(1'b0, 1'b0, tdo);
+        repeat (12) tap_step(1'b0, 1'b0, tdo);
+        #(TCK_PERIOD_NS * 0.3);
+        trst_n = 1'b0;
+        note("trst_n asserted in Shift-DR of IDCODE in frame 1");
+        repeat (3) @(posedge tck);
+        release_trst();
+        fork
+          tap_check_idcode("from the first tck edge after trst_n");
+          begin
+            apb_transfer(1'b0, REG_VOTE, 32'h0, 1'b0, value, error);
+            if (value !== 32'd2 || error !== 1'b0)
+              fail($sformatf("VOTE read in the first pclk cycle after trst_n returned %08h, PSLVERR %b, expected 00000002", value, error));
+            else note("VOTE reads 2 in the first pclk cycle after trst_n");
+          end
+        join
+
+        // Assert rst_n once half of the dots of frame 2 have left
+        wait (expected_next >= third_first + third_dots / 2);
+        assert_rst();
+        stream_abort = 1'b1;
+        note($sformatf("rst_n asserted in frame 2, %0d records had arrived", expected_next));
+      end
+    join
+    restart_output(1'b1);
+    stream_abort = 1'b0;
+
+    // Withdraw the pixel that the reset cut off, which would otherwise be taken once decoding is enabled again
+    @(negedge clk);
+    pix_tvalid = 1'b0;
+    pix_tuser = 1'b0;
+    pix_tlast = 1'b0;
+    release_rst_after(64);
+    apb_transfer(1'b0, REG_VOTE, 32'h0, 1'b0, value, error);
+    if (value !== 32'd2 || error !== 1'b0)
+      fail($sformatf("VOTE read in the first pclk cycle after rst_n returned %08h, PSLVERR %b, expected 00000002", value, error));
+    else note("VOTE reads 2 in the first pclk cycle after rst_n");
+    write_and_expect(REG_VOTE, 32'd4, 32'd4);
+
+    // Decode the whole case again with its own configuration
+    wait_ready("after rst_n");
+    apb_read(REG_STATUS, value);
+    if (value[STATUS_ENABLED] !== 1'b0) fail("decoding is still enabled after rst_n");
+    check_codebook_empty("after rst_n");
+    load_codebook(1, codebook_count);
+    apply_case_config();
+    apb_expect(REG_VOTE, case_vote, "VOTE after the case's writes");
+    stream_play(0, stream_end);
+    finish_stream();
+    check_counters(1'b1);
+  endtask
+
   // Choose the run
   initial begin
     real watchdog_ns;
@@ -1450,6 +1681,8 @@ module porlock_tb;
       "mbist": run_mbist();
       "disable": run_disable();
       "frames": run_frames();
+      "vote": run_vote();
+      "vote_resets": run_vote_resets();
       "tilt", "binedge", "texture", "stray": run_plain();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tb/porlock_tb_pkg.sv b/tb/porlock_tb_pkg.sv
index 8ca5126..bb1d5a5 100644
--- a/tb/porlock_tb_pkg.sv
+++ b/tb/porlock_tb_pkg.sv
@@ -18,6 +18,8 @@ package porlock_tb_pkg;
   localparam logic [11:0] REG_PITCH = 12'h024;
   localparam logic [11:0] REG_ACCEPT = 12'h028;
   localparam logic [11:0] REG_LINK_LAG = 12'h02C;
+  localparam logic [11:0] REG_VOTE = 12'h030;
+  localparam logic [11:0] REG_UNLISTED = 12'h034;
   localparam logic [11:0] REG_LOAD_CODEWORD = 12'h040;
   localparam logic [11:0] REG_LOAD_COLUMN = 12'h044;
   localparam logic [11:0] REG_LOAD_CMD = 12'h048;
@@ -30,8 +32,9 @@ package porlock_tb_pkg;
   localparam logic [11:0] REG_DROPPED_PEAKS = 12'h070;
   localparam logic [11:0] REG_ERRORS = 12'h074;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h15D0_1001;
+  localparam logic [31:0] ID_VALUE = 32'h504C_0102;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25D0_1001;
+  localparam logic [31:0] VOTE_RESET = 32'd3;
 
   // STATUS bits
   localparam int STATUS_ENABLED = 0;
@@ -124,6 +127,13 @@ package porlock_tb_pkg;
                      record[15:13], record[12], record[11], record[10:3]);
   endfunction
 
+  // MIN_AGREE stored for a VOTE write
+  function automatic logic [31:0] vote_stored(logic [31:0] data);
+    if (data[2:0] == 3'd0) return 32'd1;
+    if (data[2:0] > 3'd4) return 32'd4;
+    return {29'h0, data[2:0]};
+  endfunction
+
   // Step a xorshift generator
   function automatic logic [31:0] xorshift(logic [31:0] state);
     logic [31:0] value;
diff --git a/tests/netlist/README.rst b/tests/netlist/README.rst
index 8ef12da..204b693 100644
--- a/tests/netlist/README.rst
+++ b/tests/netlist/README.rst
@@ -202,7 +202,7 @@ no known bit before it filled, and no macro enable was high on any of the
 MBIST
 -----
 
-The testbench resets all three domains, reads IDCODE, and reads ``STATUS``
+The testbench resets all three domains, checks IDCODE, and reads ``STATUS``
 over APB until the clk domain is ready with decoding disabled. It then loads
 MBIST_START, shifts a 1 through its data register, loads MBIST_STATUS and
 scans the status register again and again until done is set.
@@ -477,9 +477,52 @@ together and released after 16 ``clk``, 4 ``pclk`` and 2 ``tck`` cycles on a
 falling edge of each clock. The testbench then waits for the clear of the
 macros (``pix_tready`` high), reads ID and an unlisted offset over APB and
 scans IDCODE, so that ``apb_pslverr`` and ``tap_tdo_en`` take both values.
+ID and IDCODE must read the values of release 1.2, 0x504C0102 and
+0x25D01001, which ``porlock_netlist_host.svh`` holds for every netlist
+testbench.
 
-Results on the final netlist
-----------------------------
+Results on the release 1.2 netlist
+----------------------------------
+
+``make signoff`` of the release run r16 ran all four simulations on the
+netlist of the metal-only ECO (``build/porlock-eco/layout/porlock.v``, the
+same 41,681 standard cells as release 1.1, 101 spare cells of them now in
+use) with its chain list, 8 chains of 748 flops, and ended with
+``netlist-sims: 4 passed, 0 failed``. The run record of each later release
+run gives its own figures.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Result
+     - Figures
+   * - Scan shift
+     - PASS
+     - Every chain shows its stream after 748 clocks, 1,068 bits compared on
+       each with no mismatch, 1,816 shift clocks in all
+   * - MBIST
+     - PASS
+     - IDCODE reads 25D01001, fail map 000, 13,343 cycles
+   * - MBIST with ``cb1`` bit 5 stuck at 0
+     - PASS
+     - Fail map 200 (``cb1``), pass 0, 13,343 cycles
+   * - Four-state reset
+     - PASS
+     - All six outputs known at every edge after release, with the ID and
+       IDCODE values of release 1.2
+   * - Capture observation
+     - PASS
+     - The capture of each of the 5,984 flops unloaded (748 on each chain),
+       0 lost
+   * - Capture, four orders and two faults
+     - PASS
+     - 12 patterns, 688,911 unloaded bits compared with no mismatch in each
+       order; only the ``lb2`` or the ``drb3`` pattern fails with its stuck
+       address bit (16 and 24 mismatches)
+
+Results on the release 1.1 netlist
+----------------------------------
 
 ``make signoff`` of the release run r13 (commit 53e3494) ran all four
 simulations on the final netlist after the ECO
diff --git a/tests/netlist/porlock_netlist_host.svh b/tests/netlist/porlock_netlist_host.svh
index 89e3312..6ba561c 100644
--- a/tests/netlist/porlock_netlist_host.svh
+++ b/tests/netlist/porlock_netlist_host.svh
@@ -7,7 +7,8 @@
 localparam logic [3:0]  TAP_IDCODE       = 4'b0001;
 localparam logic [3:0]  TAP_MBIST_START  = 4'b0100;
 localparam logic [3:0]  TAP_MBIST_STATUS = 4'b0101;
-localparam logic [31:0] IDCODE_VALUE     = 32'h15D01001;
+localparam logic [31:0] IDCODE_VALUE     = 32'h25D01001;
+localparam logic [31:0] ID_VALUE         = 32'h504C0102;
 
 localparam logic [11:0] REG_ID     = 12'h000;
 localparam logic [11:0] REG_STATUS = 12'h00C;
diff --git a/tests/netlist/porlock_xprop_tb.sv b/tests/netlist/porlock_xprop_tb.sv
index 3149f65..3fc94f0 100644
--- a/tests/netlist/porlock_xprop_tb.sv
+++ b/tests/netlist/porlock_xprop_tb.sv
@@ -193,6 +193,8 @@ module porlock_xprop_tb;
     $display("%10.1f ns  ID reads %h, apb_pslverr %b", $realtime, data, error);
     if (error !== 1'b0)
       fail("apb_pslverr on a read of ID");
+    if (data !== ID_VALUE)
+      fail($sformatf("ID %h, expected %h", data, ID_VALUE));
     apb_read(12'hFFC, data, error);
     $display("%10.1f ns  unlisted offset reads with apb_pslverr %b", $realtime, error);
     if (error !== 1'b1)
