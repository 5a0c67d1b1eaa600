diff --git a/rtl/porlock.sv b/rtl/porlock.sv
index dd08dae..dac3322 100644
--- a/rtl/porlock.sv
+++ b/rtl/porlock.sv
@@ -56,6 +56,8 @@ module porlock #(
   logic              access_block;
   logic              preset_sync_n;
   logic              tck_rst_n;
+  logic              reset_released_pclk;
+  logic              reset_released_tck;
 
   // Configuration
   logic              decode_enable;
@@ -128,7 +130,7 @@ module porlock #(
   logic              load_done;
   logic [2:0]        load_result;
   logic [7:0]        load_moves;
-  logic [10:0]       codebook_count;
+  logic [11:0]       codebook_count;
   logic              codebook_empty;
   logic              loader_busy;
 
@@ -157,8 +159,8 @@ module porlock #(
   logic [7:0]        load_response_moves;
   logic [31:0]       dropped_peaks;
   logic [4:0]        error_toggles;
-  logic [130:0]      status_clk;
-  logic [130:0]      status_pclk;
+  logic [131:0]      status_clk;
+  logic [131:0]      status_pclk;
   logic              status_update;
 
   // MBIST
@@ -290,25 +292,43 @@ module porlock #(
     .rst_sync_n (preset_sync_n)
   );
 
+  // Carry rst_n to pclk and tck as data. The copies of the clk domain's
+  // status there are cleared while it is low and kept through their own
+  // domain's reset.
+  porlock_sync u_reset_pclk_sync (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (rst_n),
+    .q     (reset_released_pclk)
+  );
+
+  porlock_sync u_reset_tck_sync (
+    .clk   (tck),
+    .rst_n (1'b1),
+    .d     (rst_n),
+    .q     (reset_released_tck)
+  );
+
   assign status_clk = {error_toggles, dropped_peaks, last_flagged, last_decoded, last_dots, frame_count,
                        codebook_count, ready, mbist_running, codebook_empty, commit_pending, frame_active,
                        decode_enable};
 
-  porlock_control_mirror #(.WIDTH(131)) u_status_mirror (
+  porlock_control_mirror #(.WIDTH(132)) u_status_mirror (
     .source_clk    (clk),
     .source_rst_n  (core_rst_n),
     .source_data   (status_clk),
     .target_clk    (pclk),
     .target_rst_n  (preset_sync_n),
+    .target_clear  (!reset_released_pclk),
     .target_data   (status_pclk),
     .target_update (status_update)
   );
 
-  // Carry the ready level on its own, because the mirror holds its last
-  // snapshot while the clk domain is in reset
+  // Carry the ready level on its own. It falls with every reset of the clk
+  // domain, which a snapshot of the mirror may miss.
   porlock_sync u_ready_sync (
     .clk   (pclk),
-    .rst_n (preset_sync_n),
+    .rst_n (1'b1),
     .d     (ready),
     .q     (ready_pclk)
   );
@@ -353,14 +373,14 @@ module porlock #(
     .status_codebook_empty (status_pclk[3]),
     .status_mbist_running  (status_pclk[4]),
     .status_ready          (status_pclk[5]),
-    .domain_ready          (ready_pclk),
-    .status_codebook_count (status_pclk[16:6]),
-    .status_frame_count    (status_pclk[48:17]),
-    .status_last_dots      (status_pclk[63:49]),
-    .status_last_decoded   (status_pclk[78:64]),
-    .status_last_flagged   (status_pclk[93:79]),
-    .status_dropped_peaks  (status_pclk[125:94]),
-    .status_error_toggles  (status_pclk[130:126])
+    .domain_ready          (ready_pclk && reset_released_pclk),
+    .status_codebook_count (status_pclk[17:6]),
+    .status_frame_count    (status_pclk[49:18]),
+    .status_last_dots      (status_pclk[64:50]),
+    .status_last_decoded   (status_pclk[79:65]),
+    .status_last_flagged   (status_pclk[94:80]),
+    .status_dropped_peaks  (status_pclk[126:95]),
+    .status_error_toggles  (status_pclk[131:127])
   );
 
   // TAP and MBIST
@@ -386,6 +406,7 @@ module porlock #(
     .source_data   (mbist_status_clk),
     .target_clk    (tck),
     .target_rst_n  (tck_rst_n),
+    .target_clear  (!reset_released_tck),
     .target_data   (mbist_status_tck),
     // verilator lint_off PINCONNECTEMPTY
     .target_update ()
diff --git a/rtl/porlock_codebook.sv b/rtl/porlock_codebook.sv
index f7d281d..7be969a 100644
--- a/rtl/porlock_codebook.sv
+++ b/rtl/porlock_codebook.sv
@@ -30,7 +30,7 @@ module porlock_codebook (
   output logic                  load_done,
   output logic [2:0]            load_result,
   output logic [7:0]            load_moves,
-  output logic [10:0]           codebook_count,
+  output logic [11:0]           codebook_count,
   output logic                  codebook_empty,
 
   // Clear after reset and MBIST
diff --git a/rtl/porlock_control.sv b/rtl/porlock_control.sv
index b8f5537..892d000 100644
--- a/rtl/porlock_control.sv
+++ b/rtl/porlock_control.sv
@@ -127,6 +127,7 @@ module porlock_control (
   logic        load_request_seen;
   logic        load_issued;
   logic        mbist_request_seen;
+  logic        mbist_take;
   logic        low_half_full;
 
   // Synchronize rst_n as data, in both directions
@@ -196,13 +197,16 @@ module porlock_control (
     .q     (commit_request_seen)
   );
 
-  assign commit_take = commit_request_seen && !commit_acknowledge;
+  // Take a commit only out of reset, so that one sent during rst_n is taken
+  // after it. rst_n leaves the acknowledge alone, because pclk drops a taken
+  // request only after seeing it.
+  assign commit_take = commit_request_seen && !commit_acknowledge && core_rst_n;
 
-  always_ff @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n)
+  always_ff @(posedge clk) begin
+    if (!commit_request_seen)
       commit_acknowledge <= 1'b0;
-    else
-      commit_acknowledge <= commit_request_seen;
+    else if (commit_take)
+      commit_acknowledge <= 1'b1;
   end
 
   always_ff @(posedge clk) begin
@@ -350,19 +354,23 @@ module porlock_control (
     .q     (mbist_request_seen)
   );
 
+  // Take a start once the clear after reset has finished. rst_n leaves the
+  // acknowledge alone, because tck, which may stop, drops a taken request
+  // only after seeing it.
+  assign mbist_take = mbist_request_seen && !mbist_start_acknowledge && !clearing && !apply_hold;
+
   always_ff @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      mbist_start             <= 1'b0;
-      mbist_start_acknowledge <= 1'b0;
-    end else begin
+    if (!core_rst_n)
       mbist_start <= 1'b0;
-      if (!mbist_request_seen) begin
-        mbist_start_acknowledge <= 1'b0;
-      end else if (!mbist_start_acknowledge && !clearing && !apply_hold) begin
-        mbist_start             <= 1'b1;
-        mbist_start_acknowledge <= 1'b1;
-      end
-    end
+    else
+      mbist_start <= mbist_take;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!mbist_request_seen)
+      mbist_start_acknowledge <= 1'b0;
+    else if (mbist_take)
+      mbist_start_acknowledge <= 1'b1;
   end
 
   // Count dropped peaks in two halves. The carry into the upper half is
diff --git a/rtl/porlock_control_mirror.sv b/rtl/porlock_control_mirror.sv
index c19aa1f..44cd118 100644
--- a/rtl/porlock_control_mirror.sv
+++ b/rtl/porlock_control_mirror.sv
@@ -13,6 +13,7 @@ module porlock_control_mirror #(
   // Target side
   input  wire logic             target_clk,
   input  wire logic             target_rst_n,
+  input  wire logic             target_clear,
   output logic      [WIDTH-1:0] target_data,
   output logic                  target_update
 );
@@ -58,15 +59,21 @@ module porlock_control_mirror #(
     if (!target_rst_n) begin
       acknowledge   <= 1'b0;
       target_update <= 1'b0;
-      target_data   <= '0;
     end else begin
       acknowledge   <= request_seen;
       target_update <= take;
-      if (take)
-        target_data <= held;
     end
   end
 
+  // Keep the copy through the target's own reset, after which the next
+  // snapshot is taken again, and clear it while the source is in reset
+  always_ff @(posedge target_clk) begin
+    if (target_clear)
+      target_data <= '0;
+    else if (take)
+      target_data <= held;
+  end
+
 endmodule
 
 `default_nettype wire
diff --git a/rtl/porlock_loader.sv b/rtl/porlock_loader.sv
index 088db37..ed011c1 100644
--- a/rtl/porlock_loader.sv
+++ b/rtl/porlock_loader.sv
@@ -30,7 +30,7 @@ module porlock_loader (
   output logic                  load_done,
   output logic [2:0]            load_result,
   output logic [7:0]            load_moves,
-  output logic [10:0]           codebook_count,
+  output logic [11:0]           codebook_count,
   output logic                  codebook_empty,
   output logic                  clear_done
 );
@@ -252,13 +252,13 @@ module porlock_loader (
   // Count the entries
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      codebook_count <= 11'd0;
+      codebook_count <= 12'd0;
       codebook_empty <= 1'b1;
     end else if (state == CLEAR) begin
-      codebook_count <= 11'd0;
+      codebook_count <= 12'd0;
       codebook_empty <= 1'b1;
     end else if (state == DECIDE && (place_here || place_other)) begin
-      codebook_count <= codebook_count + 11'd1;
+      codebook_count <= codebook_count + 12'd1;
       codebook_empty <= 1'b0;
     end
   end
diff --git a/rtl/porlock_regfile.sv b/rtl/porlock_regfile.sv
index c227239..b49667f 100644
--- a/rtl/porlock_regfile.sv
+++ b/rtl/porlock_regfile.sv
@@ -53,7 +53,7 @@ module porlock_regfile (
   input  wire logic        status_mbist_running,
   input  wire logic        status_ready,
   input  wire logic        domain_ready,
-  input  wire logic [10:0] status_codebook_count,
+  input  wire logic [11:0] status_codebook_count,
   input  wire logic [31:0] status_frame_count,
   input  wire logic [14:0] status_last_dots,
   input  wire logic [14:0] status_last_decoded,
@@ -136,6 +136,9 @@ module porlock_regfile (
   logic [2:0]  vote_min_agree;
   logic        commit_write;
   logic        commit_send;
+  logic        commit_queue;
+  logic [69:0] configuration;
+  logic [69:0] queued_configuration;
   logic        load_write;
   logic [4:0]  error_events;
 
@@ -194,7 +197,7 @@ module porlock_regfile (
       LOAD_CODEWORD:     read_data = {14'd0, load_codeword};
       LOAD_COLUMN:       read_data = {20'd0, load_column};
       LOAD_RESULT:       read_data = {16'd0, load_moves, 4'd0, load_result, loader_busy};
-      CODEBOOK_COUNT:    read_data = {21'd0, status_codebook_count};
+      CODEBOOK_COUNT:    read_data = {20'd0, status_codebook_count};
       FRAME_COUNT:       read_data = status_frame_count;
       LAST_DOTS:         read_data = {17'd0, status_last_dots};
       LAST_DECODED:      read_data = {17'd0, status_last_decoded};
@@ -300,6 +303,7 @@ module porlock_regfile (
 
   assign commit_write = write && word == COMMIT && apb_pwdata[0];
   assign commit_send  = !commit_request && !commit_acknowledge_seen && (commit_write || commit_again);
+  assign commit_queue = commit_write && !commit_send;
 
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
@@ -325,21 +329,21 @@ module porlock_regfile (
     end
   end
 
+  assign configuration = {enable, frame_lines, line_pixels, peak_threshold, background, symbol_t1, symbol_t2,
+                          symbol_t3, pitch, accept, link_lag, vote_code};
+
+  // Keep the snapshot of a commit written while another is in flight
   always_ff @(posedge pclk) begin
-    if (commit_send) begin
-      commit_enable         <= enable;
-      commit_frame_lines    <= frame_lines;
-      commit_line_pixels    <= line_pixels;
-      commit_peak_threshold <= peak_threshold;
-      commit_background     <= background;
-      commit_symbol_t1      <= symbol_t1;
-      commit_symbol_t2      <= symbol_t2;
-      commit_symbol_t3      <= symbol_t3;
-      commit_pitch          <= pitch;
-      commit_accept         <= accept;
-      commit_link_lag       <= link_lag;
-      commit_vote_code      <= vote_code;
-    end
+    if (commit_queue)
+      queued_configuration <= configuration;
+  end
+
+  // Send the snapshot of this write, or the kept one
+  always_ff @(posedge pclk) begin
+    if (commit_send)
+      {commit_enable, commit_frame_lines, commit_line_pixels, commit_peak_threshold, commit_background,
+       commit_symbol_t1, commit_symbol_t2, commit_symbol_t3, commit_pitch, commit_accept, commit_link_lag,
+       commit_vote_code} <= commit_write ? configuration : queued_configuration;
   end
 
   // Send loader commands and take their results
@@ -381,8 +385,10 @@ module porlock_regfile (
     end
   end
 
-  // Collect frame errors from the mirrored toggles
-  assign error_events = status_update && errors_armed ? status_error_toggles ^ error_previous : 5'd0;
+  // Collect frame errors from the mirrored toggles. rst_n clears the toggles,
+  // so a snapshot is compared with the one before only when both show the
+  // clk domain ready.
+  assign error_events = status_update && errors_armed && status_ready ? status_error_toggles ^ error_previous : 5'd0;
 
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
