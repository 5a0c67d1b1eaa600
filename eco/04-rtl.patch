diff --git a/rtl/porlock.sv b/rtl/porlock.sv
index 00a3d8d..dd08dae 100644
--- a/rtl/porlock.sv
+++ b/rtl/porlock.sv
@@ -69,6 +69,7 @@ module porlock #(
   logic [8:0]        cfg_pitch;
   logic [5:0]        cfg_accept;
   logic [1:0]        cfg_link_lag;
+  logic [1:0]        cfg_vote_code;
   logic              commit_hold;
   logic              commit_pending;
   logic              hold_input;
@@ -145,6 +146,7 @@ module porlock #(
   logic [8:0]        commit_pitch;
   logic [5:0]        commit_accept;
   logic [1:0]        commit_link_lag;
+  logic [1:0]        commit_vote_code;
   logic              load_request;
   logic              load_taken;
   logic              load_finished;
@@ -225,6 +227,7 @@ module porlock #(
     .cfg_pitch               (cfg_pitch),
     .cfg_accept              (cfg_accept),
     .cfg_link_lag            (cfg_link_lag),
+    .cfg_vote_code           (cfg_vote_code),
     .commit_hold             (commit_hold),
     .commit_pending          (commit_pending),
     .frame_active            (frame_active),
@@ -241,6 +244,7 @@ module porlock #(
     .commit_pitch            (commit_pitch),
     .commit_accept           (commit_accept),
     .commit_link_lag         (commit_link_lag),
+    .commit_vote_code        (commit_vote_code),
     .load_request            (load_request),
     .load_taken              (load_taken),
     .load_finished           (load_finished),
@@ -333,6 +337,7 @@ module porlock #(
     .commit_pitch          (commit_pitch),
     .commit_accept         (commit_accept),
     .commit_link_lag       (commit_link_lag),
+    .commit_vote_code      (commit_vote_code),
     .load_request          (load_request),
     .load_taken            (load_taken),
     .load_finished         (load_finished),
@@ -476,6 +481,7 @@ module porlock #(
     .cfg_pitch          (cfg_pitch),
     .cfg_accept         (cfg_accept),
     .cfg_link_lag       (cfg_link_lag),
+    .cfg_vote_code      (cfg_vote_code),
     .frame_start        (frame_start),
     .line_start         (line_start),
     .line_index         (line_index),
diff --git a/rtl/porlock_control.sv b/rtl/porlock_control.sv
index 3de6901..b8f5537 100644
--- a/rtl/porlock_control.sv
+++ b/rtl/porlock_control.sv
@@ -25,6 +25,7 @@ module porlock_control (
   output logic [8:0]       cfg_pitch,
   output logic [5:0]       cfg_accept,
   output logic [1:0]       cfg_link_lag,
+  output logic [1:0]       cfg_vote_code,
   output logic             commit_hold,
   output logic             commit_pending,
   input  wire logic        frame_active,
@@ -43,6 +44,7 @@ module porlock_control (
   input  wire logic [8:0]  commit_pitch,
   input  wire logic [5:0]  commit_accept,
   input  wire logic [1:0]  commit_link_lag,
+  input  wire logic [1:0]  commit_vote_code,
 
   // Loader command from pclk
   input  wire logic        load_request,
@@ -114,6 +116,7 @@ module porlock_control (
   logic [8:0]  pending_pitch;
   logic [5:0]  pending_accept;
   logic [1:0]  pending_link_lag;
+  logic [1:0]  pending_vote_code;
   logic [10:3] line_pixels;
   logic        commit_ready;
   logic        commit_allowed;
@@ -215,6 +218,7 @@ module porlock_control (
       pending_pitch          <= commit_pitch;
       pending_accept         <= commit_accept;
       pending_link_lag       <= commit_link_lag;
+      pending_vote_code      <= commit_vote_code;
     end
   end
 
@@ -268,6 +272,7 @@ module porlock_control (
       cfg_pitch          <= 9'd160;
       cfg_accept         <= 6'd32;
       cfg_link_lag       <= 2'd2;
+      cfg_vote_code      <= 2'b00;
     end else if (apply) begin
       decode_enable      <= pending_enable;
       cfg_frame_lines    <= pending_frame_lines;
@@ -280,6 +285,7 @@ module porlock_control (
       cfg_pitch          <= pending_pitch;
       cfg_accept         <= pending_accept;
       cfg_link_lag       <= pending_link_lag;
+      cfg_vote_code      <= pending_vote_code;
     end
   end
 
diff --git a/rtl/porlock_linker.sv b/rtl/porlock_linker.sv
index 5abf03a..c230ee3 100644
--- a/rtl/porlock_linker.sv
+++ b/rtl/porlock_linker.sv
@@ -15,6 +15,7 @@ module porlock_linker #(
   input  wire logic [8:0]            cfg_pitch,
   input  wire logic [5:0]            cfg_accept,
   input  wire logic [1:0]            cfg_link_lag,
+  input  wire logic [1:0]            cfg_vote_code,
 
   // Frame events from the pixel input
   input  wire logic                  frame_start,
@@ -563,6 +564,7 @@ module porlock_linker #(
     .vote_row      (vote_row),
     .lookup_found  (lookup_found),
     .lookup_column (lookup_column),
+    .vote_code     (cfg_vote_code),
     .vote_valid    (vote_valid),
     .vote_slot     (vote_slot),
     .vote_data     (vote_data),
diff --git a/rtl/porlock_regfile.sv b/rtl/porlock_regfile.sv
index 0cb7134..c227239 100644
--- a/rtl/porlock_regfile.sv
+++ b/rtl/porlock_regfile.sv
@@ -32,6 +32,7 @@ module porlock_regfile (
   output logic [8:0]       commit_pitch,
   output logic [5:0]       commit_accept,
   output logic [1:0]       commit_link_lag,
+  output logic [1:0]       commit_vote_code,
 
   // Loader command to clk
   output logic             load_request,
@@ -73,6 +74,7 @@ module porlock_regfile (
   localparam logic [9:0] PITCH             = 10'h009;
   localparam logic [9:0] ACCEPT            = 10'h00A;
   localparam logic [9:0] LINK_LAG          = 10'h00B;
+  localparam logic [9:0] VOTE              = 10'h00C;
   localparam logic [9:0] LOAD_CODEWORD     = 10'h010;
   localparam logic [9:0] LOAD_COLUMN       = 10'h011;
   localparam logic [9:0] LOAD_CMD          = 10'h012;
@@ -85,7 +87,7 @@ module porlock_regfile (
   localparam logic [9:0] DROPPED_PEAKS     = 10'h01C;
   localparam logic [9:0] ERRORS            = 10'h01D;
 
-  localparam logic [31:0] ID_VALUE = 32'h504C0100;
+  localparam logic [31:0] ID_VALUE = 32'h504C0102;
 
   // Configuration
   logic        enable;
@@ -99,6 +101,7 @@ module porlock_regfile (
   logic [8:0]  pitch;
   logic [5:0]  accept;
   logic [1:0]  link_lag;
+  logic [1:0]  vote_code;
   logic [17:0] load_codeword;
   logic [11:0] load_column;
 
@@ -129,6 +132,8 @@ module porlock_regfile (
   logic [10:0] frame_lines_clamped;
   logic [10:3] line_pixels_clamped;
   logic [8:0]  pitch_clamped;
+  logic [1:0]  vote_code_written;
+  logic [2:0]  vote_min_agree;
   logic        commit_write;
   logic        commit_send;
   logic        load_write;
@@ -147,7 +152,7 @@ module porlock_regfile (
         read_only = 1'b1;
       end
       CTRL, COMMIT, FRAME_LINES, LINE_PIXELS, PEAK_THRESHOLD, BACKGROUND, SYMBOL_THRESHOLDS,
-      PITCH, ACCEPT, LINK_LAG, LOAD_CODEWORD, LOAD_COLUMN, LOAD_CMD, ERRORS: begin
+      PITCH, ACCEPT, LINK_LAG, VOTE, LOAD_CODEWORD, LOAD_COLUMN, LOAD_CMD, ERRORS: begin
         listed    = 1'b1;
         read_only = 1'b0;
       end
@@ -185,6 +190,7 @@ module porlock_regfile (
       PITCH:             read_data = {23'd0, pitch};
       ACCEPT:            read_data = {26'd0, accept};
       LINK_LAG:          read_data = {30'd0, link_lag};
+      VOTE:              read_data = {29'd0, vote_min_agree};
       LOAD_CODEWORD:     read_data = {14'd0, load_codeword};
       LOAD_COLUMN:       read_data = {20'd0, load_column};
       LOAD_RESULT:       read_data = {16'd0, load_moves, 4'd0, load_result, loader_busy};
@@ -230,8 +236,20 @@ module porlock_regfile (
     pitch_clamped = apb_pwdata[8:0];
     if (apb_pwdata[8:7] == 2'b00)
       pitch_clamped = 9'd128;
+
+    case (apb_pwdata[2:0])
+      3'd0, 3'd1: vote_code_written = 2'b10;
+      3'd2:       vote_code_written = 2'b11;
+      3'd3:       vote_code_written = 2'b00;
+      default:    vote_code_written = 2'b01;
+    endcase
   end
 
+  // MIN_AGREE is held as MIN_AGREE - 1 with bit 1 inverted, so that its
+  // register resets to zero at the default of 3. Release 1.2 takes these
+  // flops from the spare cells of 1.1, which reset to zero only.
+  assign vote_min_agree = {1'b0, ~vote_code[1], vote_code[0]} + 3'd1;
+
   // Write configuration
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
@@ -246,6 +264,7 @@ module porlock_regfile (
       pitch          <= 9'd160;
       accept         <= 6'd32;
       link_lag       <= 2'd2;
+      vote_code      <= 2'b00;
       load_codeword  <= 18'd0;
       load_column    <= 12'd0;
     end else if (write) begin
@@ -263,6 +282,7 @@ module porlock_regfile (
         PITCH:             pitch          <= pitch_clamped;
         ACCEPT:            accept         <= apb_pwdata[5:0];
         LINK_LAG:          link_lag       <= apb_pwdata[1:0] == 2'd0 ? 2'd1 : apb_pwdata[1:0];
+        VOTE:              vote_code      <= vote_code_written;
         LOAD_CODEWORD:     load_codeword  <= apb_pwdata[17:0];
         LOAD_COLUMN:       load_column    <= apb_pwdata[11:0];
         default: ;
@@ -318,6 +338,7 @@ module porlock_regfile (
       commit_pitch          <= pitch;
       commit_accept         <= accept;
       commit_link_lag       <= link_lag;
+      commit_vote_code      <= vote_code;
     end
   end
 
diff --git a/rtl/porlock_tap.sv b/rtl/porlock_tap.sv
index 221c2bb..443cdec 100644
--- a/rtl/porlock_tap.sv
+++ b/rtl/porlock_tap.sv
@@ -42,7 +42,7 @@ module porlock_tap (
   localparam logic [3:0]  IDCODE       = 4'b0001;
   localparam logic [3:0]  MBIST_START  = 4'b0100;
   localparam logic [3:0]  MBIST_STATUS = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h15D01001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h25D01001;
 
   logic        released_n;
   state_t      state;
diff --git a/rtl/porlock_vote.sv b/rtl/porlock_vote.sv
index f522ac7..223213c 100644
--- a/rtl/porlock_vote.sv
+++ b/rtl/porlock_vote.sv
@@ -15,6 +15,7 @@ module porlock_vote #(
   input  wire logic [9:0]             vote_row,
   input  wire logic                   lookup_found,
   input  wire logic [11:0]            lookup_column,
+  input  wire logic [1:0]             vote_code,
   output logic                        vote_valid,
   output logic                        vote_slot,
   output logic [23:0]                 vote_data,
@@ -139,10 +140,14 @@ module porlock_vote #(
   logic [14:0] x;
   logic [13:0] y;
   logic        flagged;
+  logic [2:0]  min_agree;
 
   assign x = {centre_bin - 8'(dot[18]), dot[25:19]};
   assign y = {dot[17:8], 4'b0000} + 14'($signed(dot[7:2]));
-  assign flagged = !(own_found && agreement >= 3'd3);
+
+  // Decode MIN_AGREE, held as MIN_AGREE - 1 with bit 1 inverted
+  assign min_agree = {1'b0, ~vote_code[1], vote_code[0]} + 3'd1;
+  assign flagged = !(own_found && agreement >= min_agree);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
