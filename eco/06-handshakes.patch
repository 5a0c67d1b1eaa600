diff --git a/rtl/porlock_regfile.sv b/rtl/porlock_regfile.sv
index c227239..fab78bf 100644
--- a/rtl/porlock_regfile.sv
+++ b/rtl/porlock_regfile.sv
@@ -136,6 +136,9 @@ module porlock_regfile (
   logic [2:0]  vote_min_agree;
   logic        commit_write;
   logic        commit_send;
+  logic        commit_queue;
+  logic [69:0] configuration;
+  logic [69:0] queued_configuration;
   logic        load_write;
   logic [4:0]  error_events;
 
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
