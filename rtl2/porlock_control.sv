// Reset, clear and configuration control

`default_nettype none

module porlock_control (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        test_mode,
  input  wire logic        scan_en,

  // Reset sequence
  output logic             core_rst_n,
  output logic             access_block,
  output logic             hold_input,
  output logic             ready,

  // Configuration to the units
  output logic             decode_enable,
  output logic [10:0]      cfg_frame_lines,
  output logic [10:0]      cfg_line_pixels,
  output logic [7:0]       cfg_peak_threshold,
  output logic [7:0]       cfg_background,
  output logic [4:0]       cfg_symbol_t1,
  output logic [4:0]       cfg_symbol_t2,
  output logic [4:0]       cfg_symbol_t3,
  output logic [8:0]       cfg_pitch,
  output logic [5:0]       cfg_accept,
  output logic [1:0]       cfg_link_lag,
  output logic [1:0]       cfg_vote_code,
  output logic             commit_hold,
  output logic             commit_pending,
  input  wire logic        frame_active,

  // Configuration commit from pclk
  input  wire logic        commit_request,
  output logic             commit_acknowledge,
  input  wire logic        commit_enable,
  input  wire logic [10:0] commit_frame_lines,
  input  wire logic [10:3] commit_line_pixels,
  input  wire logic [7:0]  commit_peak_threshold,
  input  wire logic [7:0]  commit_background,
  input  wire logic [4:0]  commit_symbol_t1,
  input  wire logic [4:0]  commit_symbol_t2,
  input  wire logic [4:0]  commit_symbol_t3,
  input  wire logic [8:0]  commit_pitch,
  input  wire logic [5:0]  commit_accept,
  input  wire logic [1:0]  commit_link_lag,
  input  wire logic [1:0]  commit_vote_code,

  // Loader command from pclk
  input  wire logic        load_request,
  output logic             load_taken,
  output logic             load_finished,
  input  wire logic [1:0]  load_request_op,
  input  wire logic [17:0] load_request_codeword,
  input  wire logic [11:0] load_request_column,
  output logic [2:0]       load_response_result,
  output logic [7:0]       load_response_moves,

  // Loader port of the codebook
  output logic             load_valid,
  output logic [1:0]       load_op,
  output logic [17:0]      load_codeword,
  output logic [11:0]      load_column,
  input  wire logic        load_busy,
  input  wire logic        load_done,
  input  wire logic [2:0]  load_result,
  input  wire logic [7:0]  load_moves,

  // Clear of the dot-row, vote and codebook macros
  output logic             clear_start,
  input  wire logic        linker_clear_done,
  input  wire logic        codebook_clear_done,
  output logic             clear_finished,

  // MBIST
  input  wire logic        mbist_start_request,
  output logic             mbist_start_acknowledge,
  output logic             mbist_start,
  output logic             loader_busy,
  input  wire logic        mbist_running,
  input  wire logic        mbist_clear_request,

  // Counters for the register file
  input  wire logic        peak_dropped,
  input  wire logic        frame_done,
  input  wire logic        err_early_start,
  input  wire logic        err_long_line,
  input  wire logic        err_long_frame,
  input  wire logic        err_short_line,
  input  wire logic        err_dropped_peaks,
  output logic [31:0]      dropped_peaks,
  output logic [4:0]       error_toggles
);

  logic        reset_released;
  logic        access_release;
  logic        access_release_d1;
  logic        core_release;

  logic        clear_pending;
  logic        clearing;
  logic        linker_cleared;
  logic        codebook_cleared;

  logic        commit_request_seen;
  logic        commit_take;
  logic        pending;
  logic        pending_enable;
  logic [10:0] pending_frame_lines;
  logic [10:3] pending_line_pixels;
  logic [7:0]  pending_peak_threshold;
  logic [7:0]  pending_background;
  logic [4:0]  pending_symbol_t1;
  logic [4:0]  pending_symbol_t2;
  logic [4:0]  pending_symbol_t3;
  logic [8:0]  pending_pitch;
  logic [5:0]  pending_accept;
  logic [1:0]  pending_link_lag;
  logic [1:0]  pending_vote_code;
  logic [10:3] line_pixels;
  logic        commit_ready;
  logic        commit_allowed;
  logic        apply_hold;
  logic        commit_change;
  logic        apply;

  logic        load_request_seen;
  logic        load_issued;
  logic        mbist_request_seen;
  logic        mbist_take;
  logic        low_half_full;

  logic        pending_clk;
  logic        config_clk;
  logic        load_command_clk;
  logic        load_response_clk;
  logic        dropped_peaks_clk;

  // Synchronize rst_n as data, in both directions
  porlock_sync u_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_released)
  );

  // Block macro access first and reset the core two cycles later, so that a
  // write in progress completes with its own address and data. The stages
  // hold release rather than reset, so that flops that power up at zero
  // start with the core in reset.
  always_ff @(posedge clk) begin
    access_release    <= reset_released;
    access_release_d1 <= access_release;
    core_release      <= access_release_d1;
  end

  assign access_block = !access_release && !test_mode;
  assign core_rst_n   = test_mode ? rst_n : core_release;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      hold_input <= 1'b1;
    else
      hold_input <= !reset_released || clearing || mbist_running;
  end

  // Clear after reset and after MBIST
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_pending    <= 1'b1;
      clearing         <= 1'b1;
      clear_start      <= 1'b0;
      clear_finished   <= 1'b0;
      linker_cleared   <= 1'b0;
      codebook_cleared <= 1'b0;
    end else begin
      clear_start    <= clear_pending;
      clear_finished <= 1'b0;
      if (clear_pending) begin
        clear_pending    <= 1'b0;
        linker_cleared   <= 1'b0;
        codebook_cleared <= 1'b0;
      end else if (mbist_clear_request) begin
        clear_pending <= 1'b1;
        clearing      <= 1'b1;
      end else if (clearing && linker_cleared && codebook_cleared) begin
        clearing       <= 1'b0;
        clear_finished <= 1'b1;
      end else begin
        linker_cleared   <= linker_cleared || linker_clear_done;
        codebook_cleared <= codebook_cleared || codebook_clear_done;
      end
    end
  end

  assign ready = !clearing;

  // Take a commit from pclk
  porlock_sync u_commit_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (commit_request),
    .q     (commit_request_seen)
  );

  // Take a commit only out of reset, so that one sent during rst_n is taken
  // after it. rst_n leaves the acknowledge alone, because pclk drops a taken
  // request only after seeing it.
  assign commit_take = commit_request_seen && !commit_acknowledge && core_rst_n;

  always_ff @(posedge clk) begin
    if (!commit_request_seen)
      commit_acknowledge <= 1'b0;
    else if (commit_take)
      commit_acknowledge <= 1'b1;
  end

  porlock_clock_gate u_gate_pending_config (
    .clk         (clk),
    .enable      (commit_take),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_enable         <= commit_enable;
    pending_frame_lines    <= commit_frame_lines;
    pending_line_pixels    <= commit_line_pixels;
    pending_peak_threshold <= commit_peak_threshold;
    pending_background     <= commit_background;
    pending_symbol_t1      <= commit_symbol_t1;
    pending_symbol_t2      <= commit_symbol_t2;
    pending_symbol_t3      <= commit_symbol_t3;
    pending_pitch          <= commit_pitch;
    pending_accept         <= commit_accept;
    pending_link_lag       <= commit_link_lag;
    pending_vote_code      <= commit_vote_code;
  end

  // Apply between frames. Frame starts are held from the cycle a commit is
  // ready, because back-to-back frames leave frame_active low for one cycle
  // only and the next frame would otherwise start in it. A commit that waits
  // for a load or MBIST does not hold them.
  assign commit_ready   = pending && !clearing
                          && !(pending_enable && (loader_busy || mbist_start || mbist_running));
  assign commit_allowed = commit_ready && !frame_active;
  assign apply          = apply_hold && !commit_change && commit_allowed;
  assign commit_hold    = commit_ready || apply_hold;

  // Step the apply. apply_hold stands in the cycle before the change and in
  // the cycle of it, and loads and MBIST starts wait only for it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending       <= 1'b0;
      apply_hold    <= 1'b0;
      commit_change <= 1'b0;
    end else begin
      if (commit_take)
        pending <= 1'b1;
      else if (apply)
        pending <= 1'b0;

      if (!apply_hold) begin
        apply_hold <= commit_allowed;
      end else if (!commit_change) begin
        apply_hold    <= apply;
        commit_change <= apply;
      end else begin
        apply_hold    <= 1'b0;
        commit_change <= 1'b0;
      end
    end
  end

  assign commit_pending = pending || apply_hold;

  // A gate whose flops have an asynchronous reset stays open in reset. A
  // two-state simulation that starts with the reset low gives them no falling
  // edge, so they take the reset only on a clock edge.
  porlock_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (!core_rst_n || apply),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decode_enable      <= 1'b0;
      cfg_frame_lines    <= 11'd800;
      line_pixels        <= 8'd160;
      cfg_peak_threshold <= 8'd64;
      cfg_background     <= 8'd16;
      cfg_symbol_t1      <= 5'd4;
      cfg_symbol_t2      <= 5'd8;
      cfg_symbol_t3      <= 5'd12;
      cfg_pitch          <= 9'd160;
      cfg_accept         <= 6'd32;
      cfg_link_lag       <= 2'd2;
      cfg_vote_code      <= 2'b00;
    end else begin
      decode_enable      <= pending_enable;
      cfg_frame_lines    <= pending_frame_lines;
      line_pixels        <= pending_line_pixels;
      cfg_peak_threshold <= pending_peak_threshold;
      cfg_background     <= pending_background;
      cfg_symbol_t1      <= pending_symbol_t1;
      cfg_symbol_t2      <= pending_symbol_t2;
      cfg_symbol_t3      <= pending_symbol_t3;
      cfg_pitch          <= pending_pitch;
      cfg_accept         <= pending_accept;
      cfg_link_lag       <= pending_link_lag;
      cfg_vote_code      <= pending_vote_code;
    end
  end

  assign cfg_line_pixels = {line_pixels, 3'b000};

  // Run loader commands from pclk
  porlock_sync u_load_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (load_request),
    .q     (load_request_seen)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_taken    <= 1'b0;
      load_issued   <= 1'b0;
      load_finished <= 1'b0;
      load_valid    <= 1'b0;
    end else begin
      load_valid <= 1'b0;
      if (!load_taken) begin
        load_taken <= load_request_seen;
      end else if (load_finished) begin
        load_taken    <= load_request_seen;
        load_finished <= load_request_seen;
      end else if (load_issued) begin
        load_issued   <= !load_done;
        load_finished <= load_done;
      end else if (clearing) begin
        load_finished <= 1'b1;
      end else if (!apply_hold) begin
        load_valid  <= 1'b1;
        load_issued <= 1'b1;
      end
    end
  end

  porlock_clock_gate u_gate_load_command (
    .clk         (clk),
    .enable      (!load_taken && load_request_seen),
    .test_enable (scan_en),
    .gated_clk   (load_command_clk)
  );

  always_ff @(posedge load_command_clk) begin
    load_op       <= load_request_op;
    load_codeword <= load_request_codeword;
    load_column   <= load_request_column;
  end

  porlock_clock_gate u_gate_load_response (
    .clk         (clk),
    .enable      (load_taken && !load_finished && !load_issued && clearing || load_issued && load_done),
    .test_enable (scan_en),
    .gated_clk   (load_response_clk)
  );

  always_ff @(posedge load_response_clk) begin
    if (load_issued && load_done) begin
      load_response_result <= load_result;
      load_response_moves  <= load_moves;
    end else begin
      load_response_result <= 3'd4;
      load_response_moves  <= 8'd0;
    end
  end

  assign loader_busy = load_taken || load_busy;

  // Start MBIST from tck once the domain is ready
  porlock_sync u_mbist_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_start_request),
    .q     (mbist_request_seen)
  );

  // Take a start once the clear after reset has finished. rst_n leaves the
  // acknowledge alone, because tck, which may stop, drops a taken request
  // only after seeing it.
  assign mbist_take = mbist_request_seen && !mbist_start_acknowledge && !clearing && !apply_hold;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      mbist_start <= 1'b0;
    else
      mbist_start <= mbist_take;
  end

  always_ff @(posedge clk) begin
    if (!mbist_request_seen)
      mbist_start_acknowledge <= 1'b0;
    else if (mbist_take)
      mbist_start_acknowledge <= 1'b1;
  end

  // Count dropped peaks in two halves. The carry into the upper half is
  // decoded a cycle early to keep the 32-bit increment out of one path.
  porlock_clock_gate u_gate_dropped_peaks (
    .clk         (clk),
    .enable      (!core_rst_n || peak_dropped),
    .test_enable (scan_en),
    .gated_clk   (dropped_peaks_clk)
  );

  always_ff @(posedge dropped_peaks_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped_peaks <= 32'd0;
      low_half_full <= 1'b0;
    end else begin
      dropped_peaks[15:0] <= dropped_peaks[15:0] + 16'd1;
      low_half_full       <= dropped_peaks[15:0] == 16'hfffe;
      if (low_half_full)
        dropped_peaks[31:16] <= dropped_peaks[31:16] + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      error_toggles <= 5'd0;
    else if (frame_done)
      error_toggles <= error_toggles ^ {err_dropped_peaks, err_short_line, err_long_frame,
                                        err_long_line, err_early_start};
  end

endmodule

`default_nettype wire
