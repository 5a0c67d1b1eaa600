// APB register file

`default_nettype none

module porlock_regfile (
  input  wire logic        pclk,
  input  wire logic        presetn,
  input  wire logic        scan_en,

  // APB3 slave
  input  wire logic [11:0] apb_paddr,
  input  wire logic        apb_psel,
  input  wire logic        apb_penable,
  input  wire logic        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic      [31:0] apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // Configuration commit to clk
  output logic             commit_request,
  input  wire logic        commit_acknowledge,
  output logic             commit_enable,
  output logic [10:0]      commit_frame_lines,
  output logic [10:3]      commit_line_pixels,
  output logic [7:0]       commit_peak_threshold,
  output logic [7:0]       commit_background,
  output logic [4:0]       commit_symbol_t1,
  output logic [4:0]       commit_symbol_t2,
  output logic [4:0]       commit_symbol_t3,
  output logic [8:0]       commit_pitch,
  output logic [5:0]       commit_accept,
  output logic [1:0]       commit_link_lag,
  output logic [1:0]       commit_vote_code,

  // Loader command to clk
  output logic             load_request,
  input  wire logic        load_taken,
  input  wire logic        load_finished,
  output logic [1:0]       load_request_op,
  output logic [17:0]      load_request_codeword,
  output logic [11:0]      load_request_column,
  input  wire logic [2:0]  load_response_result,
  input  wire logic [7:0]  load_response_moves,

  // Status mirrored from clk
  input  wire logic        status_update,
  input  wire logic        status_decode_enable,
  input  wire logic        status_frame_active,
  input  wire logic        status_commit_pending,
  input  wire logic        status_codebook_empty,
  input  wire logic        status_mbist_running,
  input  wire logic        status_ready,
  input  wire logic        domain_ready,
  input  wire logic [11:0] status_codebook_count,
  input  wire logic [31:0] status_frame_count,
  input  wire logic [14:0] status_last_dots,
  input  wire logic [14:0] status_last_decoded,
  input  wire logic [14:0] status_last_flagged,
  input  wire logic [31:0] status_dropped_peaks,
  input  wire logic [4:0]  status_error_toggles
);

  localparam logic [9:0] ID                = 10'h000;
  localparam logic [9:0] CTRL              = 10'h001;
  localparam logic [9:0] COMMIT            = 10'h002;
  localparam logic [9:0] STATUS            = 10'h003;
  localparam logic [9:0] FRAME_LINES       = 10'h004;
  localparam logic [9:0] LINE_PIXELS       = 10'h005;
  localparam logic [9:0] PEAK_THRESHOLD    = 10'h006;
  localparam logic [9:0] BACKGROUND        = 10'h007;
  localparam logic [9:0] SYMBOL_THRESHOLDS = 10'h008;
  localparam logic [9:0] PITCH             = 10'h009;
  localparam logic [9:0] ACCEPT            = 10'h00A;
  localparam logic [9:0] LINK_LAG          = 10'h00B;
  localparam logic [9:0] VOTE              = 10'h00C;
  localparam logic [9:0] LOAD_CODEWORD     = 10'h010;
  localparam logic [9:0] LOAD_COLUMN       = 10'h011;
  localparam logic [9:0] LOAD_CMD          = 10'h012;
  localparam logic [9:0] LOAD_RESULT       = 10'h013;
  localparam logic [9:0] CODEBOOK_COUNT    = 10'h014;
  localparam logic [9:0] FRAME_COUNT       = 10'h018;
  localparam logic [9:0] LAST_DOTS         = 10'h019;
  localparam logic [9:0] LAST_DECODED      = 10'h01A;
  localparam logic [9:0] LAST_FLAGGED      = 10'h01B;
  localparam logic [9:0] DROPPED_PEAKS     = 10'h01C;
  localparam logic [9:0] ERRORS            = 10'h01D;

  localparam logic [31:0] ID_VALUE = 32'h504C0102;

  // Configuration
  logic        enable;
  logic [10:0] frame_lines;
  logic [10:3] line_pixels;
  logic [7:0]  peak_threshold;
  logic [7:0]  background;
  logic [4:0]  symbol_t1;
  logic [4:0]  symbol_t2;
  logic [4:0]  symbol_t3;
  logic [8:0]  pitch;
  logic [5:0]  accept;
  logic [1:0]  link_lag;
  logic [1:0]  vote_code;
  logic [17:0] load_codeword;
  logic [11:0] load_column;

  // Handshakes and status
  logic        commit_acknowledge_seen;
  logic        commit_again;
  logic [1:0]  commit_settle;
  logic        load_taken_seen;
  logic        load_finished_seen;
  logic [1:0]  load_settle;
  logic [2:0]  load_result;
  logic [7:0]  load_moves;
  logic [4:0]  errors;
  logic [4:0]  error_previous;
  logic        errors_armed;

  // Access decode
  logic [9:0]  word;
  logic        listed;
  logic        read_only;
  logic        decode;
  logic        write;
  logic        loader_busy;
  logic        commit_pending;
  logic        refuse_load;
  logic        error;
  logic [31:0] read_data;
  logic [10:0] frame_lines_clamped;
  logic [10:3] line_pixels_clamped;
  logic [8:0]  pitch_clamped;
  logic [1:0]  vote_code_written;
  logic [2:0]  vote_min_agree;
  logic        commit_write;
  logic        commit_send;
  logic        commit_queue;
  logic [69:0] configuration;
  logic [69:0] queued_configuration;
  logic        load_write;
  logic [4:0]  error_events;

  // Gated clocks
  logic        frame_lines_clk;
  logic        line_pixels_clk;
  logic        peak_threshold_clk;
  logic        background_clk;
  logic        symbol_thresholds_clk;
  logic        pitch_clk;
  logic        load_codeword_clk;
  logic        load_column_clk;
  logic        commit_queue_clk;
  logic        commit_snapshot_clk;
  logic        load_request_clk;
  logic        load_response_clk;

  // Decode the access
  assign word   = apb_paddr[11:2];
  assign decode = apb_psel && (!apb_penable || !apb_pready);
  assign write  = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr;

  always_comb begin
    case (word)
      ID, STATUS, LOAD_RESULT, CODEBOOK_COUNT, FRAME_COUNT, LAST_DOTS, LAST_DECODED,
      LAST_FLAGGED, DROPPED_PEAKS: begin
        listed    = 1'b1;
        read_only = 1'b1;
      end
      CTRL, COMMIT, FRAME_LINES, LINE_PIXELS, PEAK_THRESHOLD, BACKGROUND, SYMBOL_THRESHOLDS,
      PITCH, ACCEPT, LINK_LAG, VOTE, LOAD_CODEWORD, LOAD_COLUMN, LOAD_CMD, ERRORS: begin
        listed    = 1'b1;
        read_only = 1'b0;
      end
      default: begin
        listed    = 1'b0;
        read_only = 1'b0;
      end
    endcase
  end

  // Status seen from pclk
  assign loader_busy    = load_request || load_taken_seen || load_finished_seen || load_settle != 2'd0;
  assign commit_pending = commit_request || commit_again || commit_settle != 2'd0
                          || status_commit_pending;
  assign refuse_load    = status_decode_enable || loader_busy || status_mbist_running;

  assign error = !listed || apb_paddr[1:0] != 2'b00
                 || (apb_pwrite && read_only)
                 || (apb_pwrite && word == LOAD_CMD && refuse_load);

  // Select read data
  always_comb begin
    case (word)
      ID:                read_data = ID_VALUE;
      CTRL:              read_data = {31'd0, enable};
      COMMIT:            read_data = {31'd0, commit_request || commit_again};
      STATUS:            read_data = {25'd0, domain_ready, status_mbist_running, loader_busy,
                                      status_codebook_empty, commit_pending, status_frame_active,
                                      status_decode_enable};
      FRAME_LINES:       read_data = {21'd0, frame_lines};
      LINE_PIXELS:       read_data = {21'd0, line_pixels, 3'd0};
      PEAK_THRESHOLD:    read_data = {24'd0, peak_threshold};
      BACKGROUND:        read_data = {24'd0, background};
      SYMBOL_THRESHOLDS: read_data = {11'd0, symbol_t3, 3'd0, symbol_t2, 3'd0, symbol_t1};
      PITCH:             read_data = {23'd0, pitch};
      ACCEPT:            read_data = {26'd0, accept};
      LINK_LAG:          read_data = {30'd0, link_lag};
      VOTE:              read_data = {29'd0, vote_min_agree};
      LOAD_CODEWORD:     read_data = {14'd0, load_codeword};
      LOAD_COLUMN:       read_data = {20'd0, load_column};
      LOAD_RESULT:       read_data = {16'd0, load_moves, 4'd0, load_result, loader_busy};
      CODEBOOK_COUNT:    read_data = {20'd0, status_codebook_count};
      FRAME_COUNT:       read_data = status_frame_count;
      LAST_DOTS:         read_data = {17'd0, status_last_dots};
      LAST_DECODED:      read_data = {17'd0, status_last_decoded};
      LAST_FLAGGED:      read_data = {17'd0, status_last_flagged};
      DROPPED_PEAKS:     read_data = status_dropped_peaks;
      ERRORS:            read_data = {27'd0, errors};
      default:           read_data = 32'd0;
    endcase
  end

  // Answer in the access phase from registers. A transfer whose setup phase
  // fell in reset is decoded again in the cycle that raises apb_pready.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b1;
      apb_pslverr <= decode && error;
      apb_prdata  <= decode && !apb_pwrite && !error ? read_data : 32'd0;
    end
  end

  // Clamp written values
  always_comb begin
    frame_lines_clamped = apb_pwdata[10:0];
    if (apb_pwdata[10:0] < 11'd5)
      frame_lines_clamped = 11'd5;
    else if (apb_pwdata[10:0] > 11'd1024)
      frame_lines_clamped = 11'd1024;

    line_pixels_clamped = apb_pwdata[10:3];
    if (apb_pwdata[10:0] < 11'd64)
      line_pixels_clamped = 8'd8;
    else if (apb_pwdata[10:0] > 11'd1280)
      line_pixels_clamped = 8'd160;

    pitch_clamped = apb_pwdata[8:0];
    if (apb_pwdata[8:7] == 2'b00)
      pitch_clamped = 9'd128;

    case (apb_pwdata[2:0])
      3'd0, 3'd1: vote_code_written = 2'b10;
      3'd2:       vote_code_written = 2'b11;
      3'd3:       vote_code_written = 2'b00;
      default:    vote_code_written = 2'b01;
    endcase
  end

  // MIN_AGREE is held as MIN_AGREE - 1 with bit 1 inverted, so that its
  // register resets to zero at the default of 3. Release 1.2 takes these
  // flops from the spare cells of 1.1, which reset to zero only.
  assign vote_min_agree = {1'b0, ~vote_code[1], vote_code[0]} + 3'd1;

  // Write the short fields
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      enable    <= 1'b0;
      accept    <= 6'd32;
      link_lag  <= 2'd2;
      vote_code <= 2'b00;
    end else if (write) begin
      case (word)
        CTRL:     enable    <= apb_pwdata[0];
        ACCEPT:   accept    <= apb_pwdata[5:0];
        LINK_LAG: link_lag  <= apb_pwdata[1:0] == 2'd0 ? 2'd1 : apb_pwdata[1:0];
        VOTE:     vote_code <= vote_code_written;
        default: ;
      endcase
    end
  end

  // Write the wider fields, each on a clock of its own. Their gates stay open
  // in reset, because a two-state simulation that starts with presetn low
  // gives these flops no falling edge and resets them only on a clock edge.
  porlock_clock_gate u_gate_frame_lines (
    .clk         (pclk),
    .enable      (!presetn || write && word == FRAME_LINES),
    .test_enable (scan_en),
    .gated_clk   (frame_lines_clk)
  );

  always_ff @(posedge frame_lines_clk or negedge presetn) begin
    if (!presetn)
      frame_lines <= 11'd800;
    else
      frame_lines <= frame_lines_clamped;
  end

  porlock_clock_gate u_gate_line_pixels (
    .clk         (pclk),
    .enable      (!presetn || write && word == LINE_PIXELS),
    .test_enable (scan_en),
    .gated_clk   (line_pixels_clk)
  );

  always_ff @(posedge line_pixels_clk or negedge presetn) begin
    if (!presetn)
      line_pixels <= 8'd160;
    else
      line_pixels <= line_pixels_clamped;
  end

  porlock_clock_gate u_gate_peak_threshold (
    .clk         (pclk),
    .enable      (!presetn || write && word == PEAK_THRESHOLD),
    .test_enable (scan_en),
    .gated_clk   (peak_threshold_clk)
  );

  always_ff @(posedge peak_threshold_clk or negedge presetn) begin
    if (!presetn)
      peak_threshold <= 8'd64;
    else
      peak_threshold <= apb_pwdata[7:0];
  end

  porlock_clock_gate u_gate_background (
    .clk         (pclk),
    .enable      (!presetn || write && word == BACKGROUND),
    .test_enable (scan_en),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge background_clk or negedge presetn) begin
    if (!presetn)
      background <= 8'd16;
    else
      background <= apb_pwdata[7:0];
  end

  porlock_clock_gate u_gate_symbol_thresholds (
    .clk         (pclk),
    .enable      (!presetn || write && word == SYMBOL_THRESHOLDS),
    .test_enable (scan_en),
    .gated_clk   (symbol_thresholds_clk)
  );

  always_ff @(posedge symbol_thresholds_clk or negedge presetn) begin
    if (!presetn) begin
      symbol_t1 <= 5'd4;
      symbol_t2 <= 5'd8;
      symbol_t3 <= 5'd12;
    end else begin
      symbol_t1 <= apb_pwdata[4:0];
      symbol_t2 <= apb_pwdata[12:8];
      symbol_t3 <= apb_pwdata[20:16];
    end
  end

  porlock_clock_gate u_gate_pitch (
    .clk         (pclk),
    .enable      (!presetn || write && word == PITCH),
    .test_enable (scan_en),
    .gated_clk   (pitch_clk)
  );

  always_ff @(posedge pitch_clk or negedge presetn) begin
    if (!presetn)
      pitch <= 9'd160;
    else
      pitch <= pitch_clamped;
  end

  porlock_clock_gate u_gate_load_codeword (
    .clk         (pclk),
    .enable      (!presetn || write && word == LOAD_CODEWORD),
    .test_enable (scan_en),
    .gated_clk   (load_codeword_clk)
  );

  always_ff @(posedge load_codeword_clk or negedge presetn) begin
    if (!presetn)
      load_codeword <= 18'd0;
    else
      load_codeword <= apb_pwdata[17:0];
  end

  porlock_clock_gate u_gate_load_column (
    .clk         (pclk),
    .enable      (!presetn || write && word == LOAD_COLUMN),
    .test_enable (scan_en),
    .gated_clk   (load_column_clk)
  );

  always_ff @(posedge load_column_clk or negedge presetn) begin
    if (!presetn)
      load_column <= 12'd0;
    else
      load_column <= apb_pwdata[11:0];
  end

  // Send a commit with a snapshot of the configuration
  porlock_sync u_commit_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (commit_acknowledge),
    .q     (commit_acknowledge_seen)
  );

  assign commit_write = write && word == COMMIT && apb_pwdata[0];
  assign commit_send  = !commit_request && !commit_acknowledge_seen && (commit_write || commit_again);
  assign commit_queue = commit_write && !commit_send;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      commit_request <= 1'b0;
      commit_again   <= 1'b0;
      commit_settle  <= 2'd0;
    end else begin
      if (commit_send) begin
        commit_request <= 1'b1;
        commit_again   <= 1'b0;
      end else if (commit_write) begin
        commit_again <= 1'b1;
      end

      // Report the commit pending until two status updates have followed
      // its acknowledge, because the first may have been taken before it.
      if (commit_request && commit_acknowledge_seen) begin
        commit_request <= 1'b0;
        commit_settle  <= 2'd2;
      end else if (status_update && commit_settle != 2'd0) begin
        commit_settle <= commit_settle - 2'd1;
      end
    end
  end

  assign configuration = {enable, frame_lines, line_pixels, peak_threshold, background, symbol_t1, symbol_t2,
                          symbol_t3, pitch, accept, link_lag, vote_code};

  // Keep the snapshot of a commit written while another is in flight
  porlock_clock_gate u_gate_commit_queue (
    .clk         (pclk),
    .enable      (commit_queue),
    .test_enable (scan_en),
    .gated_clk   (commit_queue_clk)
  );

  always_ff @(posedge commit_queue_clk)
    queued_configuration <= configuration;

  // Send the snapshot of this write, or the kept one
  porlock_clock_gate u_gate_commit_snapshot (
    .clk         (pclk),
    .enable      (commit_send),
    .test_enable (scan_en),
    .gated_clk   (commit_snapshot_clk)
  );

  always_ff @(posedge commit_snapshot_clk)
    {commit_enable, commit_frame_lines, commit_line_pixels, commit_peak_threshold, commit_background,
     commit_symbol_t1, commit_symbol_t2, commit_symbol_t3, commit_pitch, commit_accept, commit_link_lag,
     commit_vote_code} <= commit_write ? configuration : queued_configuration;

  // Send loader commands and take their results
  porlock_sync #(.WIDTH(2)) u_load_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({load_taken, load_finished}),
    .q     ({load_taken_seen, load_finished_seen})
  );

  assign load_write = write && word == LOAD_CMD
                      && (apb_pwdata[1:0] == 2'd1 || apb_pwdata[1:0] == 2'd2);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      load_request <= 1'b0;
      load_settle  <= 2'd0;
    end else if (load_write) begin
      load_request <= 1'b1;
    end else if (load_request && load_finished_seen) begin
      load_request <= 1'b0;
      load_settle  <= 2'd2;
    end else if (status_update && load_settle != 2'd0) begin
      load_settle <= load_settle - 2'd1;
    end
  end

  porlock_clock_gate u_gate_load_response (
    .clk         (pclk),
    .enable      (!presetn || load_write || load_request && load_finished_seen),
    .test_enable (scan_en),
    .gated_clk   (load_response_clk)
  );

  always_ff @(posedge load_response_clk or negedge presetn) begin
    if (!presetn) begin
      load_result <= 3'd0;
      load_moves  <= 8'd0;
    end else if (load_write) begin
      load_result <= 3'd0;
      load_moves  <= 8'd0;
    end else begin
      load_result <= load_response_result;
      load_moves  <= load_response_moves;
    end
  end

  porlock_clock_gate u_gate_load_request (
    .clk         (pclk),
    .enable      (load_write),
    .test_enable (scan_en),
    .gated_clk   (load_request_clk)
  );

  always_ff @(posedge load_request_clk) begin
    load_request_op       <= apb_pwdata[1:0];
    load_request_codeword <= load_codeword;
    load_request_column   <= load_column;
  end

  // Collect frame errors from the mirrored toggles. rst_n clears the toggles,
  // so a snapshot is compared with the one before only when both show the
  // clk domain ready.
  assign error_events = status_update && errors_armed && status_ready ? status_error_toggles ^ error_previous : 5'd0;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      errors         <= 5'd0;
      error_previous <= 5'd0;
      errors_armed   <= 1'b0;
    end else begin
      if (write && word == ERRORS)
        errors <= (errors & ~apb_pwdata[4:0]) | error_events;
      else
        errors <= errors | error_events;

      if (status_update) begin
        error_previous <= status_error_toggles;
        errors_armed   <= status_ready;
      end
    end
  end

endmodule

`default_nettype wire
