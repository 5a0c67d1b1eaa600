// Register bank duty monitor

// Count the cycles in which one bank loads, over the whole run and over the
// power window from the first accepted pixel to the last record
module porlock_bank_counter #(
  parameter string BANK     = "",
  parameter string INSTANCE = "",
  parameter string CLOCK    = "clk",
  parameter string RELEASE  = "1.2",
  parameter string ENABLE   = ""
) (
  input logic clock,
  input logic counting,
  input logic enable,
  input int   flops,
  input logic core_clock,
  input logic window_start,
  input logic window_mark
);

  longint enabled = 0;
  longint total = 0;
  longint unknown = 0;
  longint start_enabled = -1;
  longint start_total = 0;
  longint mark_enabled = 0;
  longint mark_total = 0;

  // Count enabled cycles out of reset
  always @(posedge clock) begin
    if (counting === 1'b1) begin
      total++;
      if (enable === 1'b1)
        enabled++;
      else if (enable !== 1'b0)
        unknown++;
    end
  end

  // Note the counts at the window's ends, as the core clock sees them
  always @(posedge core_clock) begin
    if (window_start === 1'b1 && start_enabled < 0) begin
      start_enabled = enabled;
      start_total   = total;
    end
    if (window_mark === 1'b1) begin
      mark_enabled = enabled;
      mark_total   = total;
    end
  end

  final begin
    $display("BANK %s;%s;%s;%0d;%s;%s;%0d;%0d;%0d;%0d;%0d", BANK, INSTANCE, CLOCK, flops, RELEASE, ENABLE,
             enabled, total, start_enabled < 0 ? 0 : mark_enabled - start_enabled,
             start_enabled < 0 ? 0 : mark_total - start_total, unknown);
  end

endmodule

// Bound into porlock, so that every hierarchical name below resolves upward
// from the top of the design
module porlock_bank_duty (
  input logic clk,
  input logic pclk,
  input logic tck,
  input logic core_rst_n,
  input logic preset_sync_n,
  input logic tck_rst_n,
  input logic pix_tvalid,
  input logic pix_tready,
  input logic dot_tvalid,
  input logic dot_tready
);

  localparam int LINKER_BINS = 5;
  localparam int COMMIT_BIN = LINKER_BINS / 2;
  localparam int SCORER_HALF = (LINKER_BINS + 1) / 2;

  // Window ends
  logic first_pixel;
  logic record_sent;

  assign first_pixel = pix_tvalid && pix_tready;
  assign record_sent = dot_tvalid && dot_tready;

  // Check that the monitor was built for this window width
  initial begin
    #1;
    if ($bits(u_linker.tags) != 8 * (LINKER_BINS + 1))
      $fatal(1, "bank duty: the monitor counts %0d window bins, the design has %0d", LINKER_BINS + 1,
             $bits(u_linker.tags) / 8);
  end

  // Report progress once per 100,000 core cycles
  longint core_cycles = 0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b1) begin
      core_cycles++;
      if (core_cycles % 100000 == 0)
        $display("bank duty: %0d core cycles counted", core_cycles);
    end
  end

  // One counter for each bank on clk
  `define CORE_BANK(NAME, BANK_TEXT, INSTANCE_TEXT, RELEASE_TEXT, FLOP_COUNT, ENABLE_TEXT, ENABLE_SIGNAL) \
    porlock_bank_counter #(.BANK(BANK_TEXT), .INSTANCE(INSTANCE_TEXT), .CLOCK("clk"), .RELEASE(RELEASE_TEXT), \
                           .ENABLE(ENABLE_TEXT)) NAME ( \
      .clock (clk), .counting (core_rst_n), .enable (ENABLE_SIGNAL), .flops (FLOP_COUNT), \
      .core_clock (clk), .window_start (first_pixel), .window_mark (record_sent));

  `define HOST_BANK(NAME, BANK_TEXT, INSTANCE_TEXT, RELEASE_TEXT, FLOP_COUNT, ENABLE_TEXT, ENABLE_SIGNAL) \
    porlock_bank_counter #(.BANK(BANK_TEXT), .INSTANCE(INSTANCE_TEXT), .CLOCK("pclk"), .RELEASE(RELEASE_TEXT), \
                           .ENABLE(ENABLE_TEXT)) NAME ( \
      .clock (pclk), .counting (preset_sync_n), .enable (ENABLE_SIGNAL), .flops (FLOP_COUNT), \
      .core_clock (clk), .window_start (first_pixel), .window_mark (record_sent));

  `define TAP_BANK(NAME, BANK_TEXT, INSTANCE_TEXT, RELEASE_TEXT, FLOP_COUNT, ENABLE_TEXT, ENABLE_SIGNAL) \
    porlock_bank_counter #(.BANK(BANK_TEXT), .INSTANCE(INSTANCE_TEXT), .CLOCK("tck"), .RELEASE(RELEASE_TEXT), \
                           .ENABLE(ENABLE_TEXT)) NAME ( \
      .clock (tck), .counting (tck_rst_n), .enable (ENABLE_SIGNAL), .flops (FLOP_COUNT), \
      .core_clock (clk), .window_start (first_pixel), .window_mark (record_sent));

  // Linker sequencing
  `CORE_BANK(due_rows, "due_rows", "u_linker", "1.2", 48, "slot_start", u_linker.slot_start)
  `CORE_BANK(read_bin, "read_bin", "u_linker", "1.2", 8, "read_load", u_linker.read_load)
  `CORE_BANK(round_robin, "round_robin", "u_linker", "1.2", 2 * 160,
    "clear_start || state == FLUSH && trailer_sent || accept (and dot_bin == b)",
    u_linker.clear_start || u_linker.state == 2'd2 && u_linker.trailer_sent || u_linker.accept)
  `CORE_BANK(row_address, "row_address", "u_linker", "1.2", 8,
    "state == CLEAR || read_load || (commit_a || commit_b) && write_back || accept",
    u_linker.state == 2'd3 || u_linker.read_load || (u_linker.commit_a || u_linker.commit_b) && u_linker.write_back
    || u_linker.accept)
  `CORE_BANK(row_data, "row_data", "u_linker", "1.2", 48,
    "state == CLEAR || (commit_a || commit_b) && write_back || accept",
    u_linker.state == 2'd3 || !u_linker.read_load && ((u_linker.commit_a || u_linker.commit_b) && u_linker.write_back
    || u_linker.accept))
  `CORE_BANK(vote_address, "vote_address", "u_linker", "1.2", 8, "state == CLEAR || read_load || vote_valid",
    u_linker.state == 2'd3 || u_linker.read_load || u_linker.vote_valid)
  `CORE_BANK(vote_data, "vote_data", "u_linker", "1.2", 32, "state == CLEAR || vote_valid",
    u_linker.state == 2'd3 || !u_linker.read_load && u_linker.vote_valid)
  `CORE_BANK(line_count, "line_count", "u_linker", "1.2", 11, "line_start || frame_start",
    u_linker.line_start || u_linker.frame_start)
  `CORE_BANK(last_sweep, "last_sweep", "u_linker", "1.2", 12, "frame_lines_done", u_linker.frame_lines_done)
  `CORE_BANK(sweep_count, "sweep_count", "u_linker", "1.2", 11, "frame_start || slot_start && next_bin == 0",
    u_linker.frame_start || u_linker.slot_start && u_linker.next_bin == 8'd0)

  // Linker window
  `CORE_BANK(window_entries, "window", "u_linker.u_window", "1.2",
    (LINKER_BINS - 1) * (4 * 47 + 2 * 23), "shift", u_linker.u_window.shift)
  `CORE_BANK(window_tags, "window", "u_linker.u_window", "1.2",
    8 * (LINKER_BINS + 1) + 2 * LINKER_BINS + (LINKER_BINS - 1) * (4 + 2), "init || shift",
    u_linker.u_window.init || u_linker.u_window.shift)
  `CORE_BANK(window, "window", "u_linker.u_window", "2.0",
    8 * (LINKER_BINS + 1) + (LINKER_BINS - 1) * (4 * 48 + 2 * 24), "init || shift",
    u_linker.u_window.init || u_linker.u_window.shift)
  `CORE_BANK(commit_entry_0, "commit_entry[0]", "u_linker.u_window", "1.2", 47,
    "shift || update_valid && update_entry == 0",
    u_linker.u_window.shift || u_linker.u_window.update_valid && u_linker.u_window.update_entry == 2'd0)
  `CORE_BANK(commit_entry_1, "commit_entry[1]", "u_linker.u_window", "1.2", 47,
    "shift || update_valid && update_entry == 1",
    u_linker.u_window.shift || u_linker.u_window.update_valid && u_linker.u_window.update_entry == 2'd1)
  `CORE_BANK(commit_entry_2, "commit_entry[2]", "u_linker.u_window", "1.2", 47,
    "shift || update_valid && update_entry == 2",
    u_linker.u_window.shift || u_linker.u_window.update_valid && u_linker.u_window.update_entry == 2'd2)
  `CORE_BANK(commit_entry_3, "commit_entry[3]", "u_linker.u_window", "1.2", 47,
    "shift || update_valid && update_entry == 3",
    u_linker.u_window.shift || u_linker.u_window.update_valid && u_linker.u_window.update_entry == 2'd3)
  `CORE_BANK(commit_vote_0, "commit_vote[0]", "u_linker.u_window", "1.2", 23,
    "shift || vote_valid && vote_slot == 0",
    u_linker.u_window.shift || u_linker.u_window.vote_valid && u_linker.u_window.vote_slot == 1'b0)
  `CORE_BANK(commit_vote_1, "commit_vote[1]", "u_linker.u_window", "1.2", 23,
    "shift || vote_valid && vote_slot == 1",
    u_linker.u_window.shift || u_linker.u_window.vote_valid && u_linker.u_window.vote_slot == 1'b1)
  `CORE_BANK(commit_entry_new, "commit_entry[0]", "u_linker.u_window", "2.0", 48,
    "init || shift || update_valid && update_entry == 0",
    u_linker.u_window.init || u_linker.u_window.shift
    || u_linker.u_window.update_valid && u_linker.u_window.update_entry == 2'd0)
  `CORE_BANK(commit_vote_new, "commit_vote[0]", "u_linker.u_window", "2.0", 24,
    "init || shift || vote_valid && vote_slot == 0",
    u_linker.u_window.init || u_linker.u_window.shift
    || u_linker.u_window.vote_valid && u_linker.u_window.vote_slot == 1'b0)
  `CORE_BANK(window_stale_all, "window_stale", "u_linker.u_window", "1.2", 4 * (LINKER_BINS + 1),
    "every cycle", 1'b1)
  `CORE_BANK(window_stale, "window_stale", "u_linker.u_window", "2.0", 4 * (LINKER_BINS + 1),
    "init || shift || det_valid || read_load && priming",
    u_linker.u_window.init || u_linker.u_window.shift || u_linker.u_window.det_valid
    || u_linker.u_window.read_load && u_linker.u_window.priming)

  // Linker scorer
  `CORE_BANK(scorer_select_all, "scorer_select", "u_linker.u_scorer", "1.2", 25, "every cycle", 1'b1)
  `CORE_BANK(scorer_select, "scorer_select", "u_linker.u_scorer", "2.0", 25, "issue", u_linker.u_scorer.issue)
  `CORE_BANK(scorer_qualify_busy, "scorer_qualify", "u_linker.u_scorer", "1.2", 43, "s1_busy",
    u_linker.u_scorer.s1_busy)
  `CORE_BANK(scorer_qualify, "scorer_qualify", "u_linker.u_scorer", "2.0", 41, "s1_valid",
    u_linker.u_scorer.s1_valid)
  `CORE_BANK(scorer_bins_first, "scorer_bins", "u_linker.u_scorer", "1.2", 8 * SCORER_HALF, "!s2_half",
    !u_linker.u_scorer.s2_half)
  `CORE_BANK(scorer_bins_second, "scorer_bins", "u_linker.u_scorer", "1.2", 8 * (LINKER_BINS - SCORER_HALF),
    "s2_half", u_linker.u_scorer.s2_half)
  `CORE_BANK(scorer_bins, "scorer_bins", "u_linker.u_scorer", "2.0", 8 * LINKER_BINS, "s2_busy && s2_valid",
    u_linker.u_scorer.s2_busy && u_linker.u_scorer.s2_valid)
  `CORE_BANK(scorer_fields_all, "scorer_fields", "u_linker.u_scorer", "1.2", 19, "s2_busy && s2_half",
    u_linker.u_scorer.s2_busy && u_linker.u_scorer.s2_half)
  `CORE_BANK(scorer_fields, "scorer_fields", "u_linker.u_scorer", "2.0", 17, "s2_busy && s2_half && s2_valid",
    u_linker.u_scorer.s2_busy && u_linker.u_scorer.s2_half && u_linker.u_scorer.s2_valid)
  `CORE_BANK(scorer_pick_all, "scorer_pick", "u_linker.u_scorer", "1.2", 54 + 6 * LINKER_BINS, "every cycle", 1'b1)
  `CORE_BANK(scorer_pick, "scorer_pick", "u_linker.u_scorer", "2.0", 52 + 6 * LINKER_BINS, "s3_busy && s3_valid",
    u_linker.u_scorer.s3_busy && u_linker.u_scorer.s3_valid)
  `CORE_BANK(scorer_distance_all, "scorer_distance", "u_linker.u_scorer", "1.2", 4 + 33 * LINKER_BINS,
    "every cycle", 1'b1)
  `CORE_BANK(scorer_distance, "scorer_distance", "u_linker.u_scorer", "2.0", 2 + 33 * LINKER_BINS,
    "s4_busy && s4_valid", u_linker.u_scorer.s4_busy && u_linker.u_scorer.s4_valid)
  `CORE_BANK(scorer_tree_all, "scorer_tree", "u_linker.u_scorer", "1.2", $bits(u_linker.u_scorer.s6_level2) + 4,
    "every cycle", 1'b1)
  `CORE_BANK(scorer_tree, "scorer_tree", "u_linker.u_scorer", "2.0", $bits(u_linker.u_scorer.s6_level2) + 2,
    "s5_busy && s5_valid", u_linker.u_scorer.s5_busy && u_linker.u_scorer.s5_valid)
  `CORE_BANK(scorer_pass_a_busy, "scorer_pass_a", "u_linker.u_scorer", "1.2", 8, "s6_busy && s6_pass == 0",
    u_linker.u_scorer.s6_busy && u_linker.u_scorer.s6_pass == 2'd0)
  `CORE_BANK(scorer_pass_a, "scorer_pass_a", "u_linker.u_scorer", "2.0", 8, "s6_busy && s6_pass == 0 && s6_valid",
    u_linker.u_scorer.s6_busy && u_linker.u_scorer.s6_pass == 2'd0 && u_linker.u_scorer.s6_valid)
  `CORE_BANK(scorer_pass_b_busy, "scorer_pass_b", "u_linker.u_scorer", "1.2", 14, "s6_busy && s6_pass == 1",
    u_linker.u_scorer.s6_busy && u_linker.u_scorer.s6_pass == 2'd1)
  `CORE_BANK(scorer_pass_b, "scorer_pass_b", "u_linker.u_scorer", "2.0", 14, "s6_busy && s6_pass == 1 && s6_valid",
    u_linker.u_scorer.s6_busy && u_linker.u_scorer.s6_pass == 2'd1 && u_linker.u_scorer.s6_valid)
  `CORE_BANK(scorer_pass_c_busy, "scorer_pass_c", "u_linker.u_scorer", "1.2", 26, "s6_busy && s6_pass >= 2",
    u_linker.u_scorer.s6_busy && u_linker.u_scorer.s6_pass[1])
  `CORE_BANK(scorer_pass_c, "scorer_pass_c", "u_linker.u_scorer", "2.0", 26, "s6_busy && s6_pass >= 2 && s6_valid",
    u_linker.u_scorer.s6_busy && u_linker.u_scorer.s6_pass[1] && u_linker.u_scorer.s6_valid)

  // Commit, vote and lookup
  `CORE_BANK(commit_all, "commit", "u_linker.u_commit", "1.2", 29, "commit_b", u_linker.u_commit.commit_b)
  `CORE_BANK(commit, "commit", "u_linker.u_commit", "2.0", 29, "commit_b && b_valid",
    u_linker.u_commit.commit_b && u_linker.u_commit.b_valid)
  `CORE_BANK(record_all, "record", "u_linker.u_vote", "1.2", 64, "pass_c", u_linker.u_vote.pass_c)
  `CORE_BANK(record, "record", "u_linker.u_vote", "2.0", 64, "pass_c && c_valid",
    u_linker.u_vote.pass_c && u_linker.u_vote.c_valid)
  `CORE_BANK(lookup_all, "lookup", "u_codebook", "1.2", 49, "every cycle", 1'b1)
  `CORE_BANK(lookup, "lookup", "u_codebook", "2.0", 49, "load_busy || lookup_busy (phases 3 to 5 of a lookup)",
    u_codebook.load_busy || u_linker.committing && u_linker.phase >= 3'd3 && u_linker.phase <= 3'd5
    && u_linker.vote_pending && u_linker.vote_lookup)

  // Loader, core side
  `CORE_BANK(loader, "loader", "u_codebook.u_loader", "1.2", 134, "state != IDLE || clear_start || load_valid",
    u_codebook.u_loader.state != 3'd0 || u_codebook.u_loader.clear_start || u_codebook.u_loader.load_valid)

  // Dot output
  `CORE_BANK(output_entry_0, "output_entry[0]", "u_dot_out", "1.2", 64, "push && write_select[0]",
    u_dot_out.push && u_dot_out.write_select[0])
  `CORE_BANK(output_entry_1, "output_entry[1]", "u_dot_out", "1.2", 64, "push && write_select[1]",
    u_dot_out.push && u_dot_out.write_select[1])
  `CORE_BANK(output_entry_2, "output_entry[2]", "u_dot_out", "1.2", 64, "push && write_select[2]",
    u_dot_out.push && u_dot_out.write_select[2])
  `CORE_BANK(output_entry_3, "output_entry[3]", "u_dot_out", "1.2", 64, "push && write_select[3]",
    u_dot_out.push && u_dot_out.write_select[3])
  `CORE_BANK(output_entry_4, "output_entry[4]", "u_dot_out", "1.2", 64, "push && write_select[4]",
    u_dot_out.push && u_dot_out.write_select[4])
  `CORE_BANK(output_entry_5, "output_entry[5]", "u_dot_out", "1.2", 64, "push && write_select[5]",
    u_dot_out.push && u_dot_out.write_select[5])
  `CORE_BANK(output_entry_6, "output_entry[6]", "u_dot_out", "1.2", 64, "push && write_select[6]",
    u_dot_out.push && u_dot_out.write_select[6])
  `CORE_BANK(output_data, "output_data", "u_dot_out", "1.2", 64, "load_output && (take_buffer || bypass)",
    u_dot_out.load_output && (u_dot_out.take_buffer || u_dot_out.bypass))
  `CORE_BANK(frame_counts, "frame_counts", "u_dot_out", "1.2", 45, "push_trailer || rec_valid",
    u_dot_out.push_trailer || u_dot_out.rec_valid)
  `CORE_BANK(frame_totals, "frame_totals", "u_dot_out", "1.2", 77, "push_trailer", u_dot_out.push_trailer)

  // Control, clk side
  `CORE_BANK(pending_config, "pending_config", "u_control", "1.2", 70, "commit_take", u_control.commit_take)
  `CORE_BANK(applied_config, "config", "u_control", "1.2", 70, "apply", u_control.apply)
  `CORE_BANK(load_command, "load_command", "u_control", "1.2", 32, "!load_taken && load_request_seen",
    !u_control.load_taken && u_control.load_request_seen)
  `CORE_BANK(control_load_response, "load_response", "u_control", "1.2", 11,
    "load_taken && !load_finished && !load_issued && clearing || load_issued && load_done",
    u_control.load_taken && !u_control.load_finished && !u_control.load_issued && u_control.clearing
    || u_control.load_issued && u_control.load_done)
  `CORE_BANK(dropped_peaks, "dropped_peaks", "u_control", "1.2", 33, "peak_dropped", u_control.peak_dropped)

  // Status mirrors
  `CORE_BANK(status_snapshot, "snapshot", "u_status_mirror", "1.2", 131, "!request && !acknowledge_seen",
    !u_status_mirror.request && !u_status_mirror.acknowledge_seen)
  `CORE_BANK(mbist_snapshot, "snapshot", "u_mbist_mirror", "1.2", 32, "!request && !acknowledge_seen",
    !u_mbist_mirror.request && !u_mbist_mirror.acknowledge_seen)
  `HOST_BANK(status_copy, "copy", "u_status_mirror", "1.2", 131, "take", u_status_mirror.take)
  `TAP_BANK(mbist_copy, "copy", "u_mbist_mirror", "1.2", 32, "take", u_mbist_mirror.take)

  // MBIST sequencer and collars
  `CORE_BANK(sequencer_all, "sequencer", "u_mbist", "1.2", 59, "every cycle (state machine and broadcast)", 1'b1)
  `CORE_BANK(sequencer, "sequencer", "u_mbist", "2.0", 59, "running || start", u_mbist.running || u_mbist.start)
  `CORE_BANK(collar_all, "collar", "lb0 (each of 12)", "1.2", 19, "every cycle", 1'b1)
  `CORE_BANK(collar_lb0, "collar", "lb0", "2.0", 19, "bist_clock || collar_clock || bist_fail_clear || collar_fail_clear",
    lb0.bist_clock || lb0.collar_clock || lb0.bist_fail_clear || lb0.collar_fail_clear)
  `CORE_BANK(collar_drb0, "collar", "drb0", "2.0", 18, "bist_clock || collar_clock || bist_fail_clear || collar_fail_clear",
    drb0.bist_clock || drb0.collar_clock || drb0.bist_fail_clear || drb0.collar_fail_clear)
  `CORE_BANK(collar_cb0, "collar", "cb0", "2.0", 19, "bist_clock || collar_clock || bist_fail_clear || collar_fail_clear",
    cb0.bist_clock || cb0.collar_clock || cb0.bist_fail_clear || cb0.collar_fail_clear)

  // Register file and loader, host side
  `HOST_BANK(frame_lines, "frame_lines", "u_regfile", "1.2", 11, "write && word == FRAME_LINES",
    u_regfile.write && u_regfile.word == 10'h004)
  `HOST_BANK(line_pixels, "line_pixels", "u_regfile", "1.2", 8, "write && word == LINE_PIXELS",
    u_regfile.write && u_regfile.word == 10'h005)
  `HOST_BANK(peak_threshold, "peak_threshold", "u_regfile", "1.2", 8, "write && word == PEAK_THRESHOLD",
    u_regfile.write && u_regfile.word == 10'h006)
  `HOST_BANK(background, "background", "u_regfile", "1.2", 8, "write && word == BACKGROUND",
    u_regfile.write && u_regfile.word == 10'h007)
  `HOST_BANK(symbol_thresholds, "symbol_thresholds", "u_regfile", "1.2", 15, "write && word == SYMBOL_THRESHOLDS",
    u_regfile.write && u_regfile.word == 10'h008)
  `HOST_BANK(pitch, "pitch", "u_regfile", "1.2", 9, "write && word == PITCH",
    u_regfile.write && u_regfile.word == 10'h009)
  `HOST_BANK(load_codeword, "load_codeword", "u_regfile", "1.2", 18, "write && word == LOAD_CODEWORD",
    u_regfile.write && u_regfile.word == 10'h010)
  `HOST_BANK(load_column, "load_column", "u_regfile", "1.2", 12, "write && word == LOAD_COLUMN",
    u_regfile.write && u_regfile.word == 10'h011)
  `HOST_BANK(commit_snapshot, "commit_snapshot", "u_regfile", "1.2", 70, "commit_send", u_regfile.commit_send)
  `HOST_BANK(load_request, "load_request", "u_regfile", "1.2", 32, "load_write", u_regfile.load_write)
  `HOST_BANK(host_load_response, "load_response", "u_regfile", "1.2", 11,
    "load_write || load_request && load_finished_seen",
    u_regfile.load_write || u_regfile.load_request && u_regfile.load_finished_seen)

  // TAP data registers
  `TAP_BANK(tap_data, "data_register", "u_tap", "1.2", 33, "state == CAPTURE_DR || state == SHIFT_DR",
    u_tap.state == 4'd3 || u_tap.state == 4'd4)

  // Banks that stay on the free clock
  `CORE_BANK(detector_window, "detector window", "u_detector.u_window", "1.2", 200 + 22, "pixel_valid",
    u_detector.u_window.pixel_valid)
  `CORE_BANK(detector_word, "line buffer word rest", "u_detector.u_window", "1.2", 96, "pixel_valid && word_start",
    u_detector.u_window.pixel_valid && u_detector.u_window.word_start)
  `CORE_BANK(detector_column_sums, "column sums", "u_detector.u_centroid", "1.2", 110, "window_valid",
    u_detector.u_centroid.window_valid)
  `CORE_BANK(detector_sums, "centroid sums", "u_detector.u_centroid", "1.2", 39, "every cycle", 1'b1)
  `CORE_BANK(detector_divider, "dividers", "u_detector.u_divider", "1.2",
    4 * (13 + 13 + 13 + 2) + 2 * (1 + 2 + 3 + 4) + 12, "every cycle (used once per dot)", 1'b1)
  `CORE_BANK(detector_peak, "peak hold", "u_detector.u_peak", "1.2", 30, "peak && !suppress",
    u_detector.u_peak.peak && !u_detector.u_peak.suppress)
  `CORE_BANK(detector_half, "peak half", "u_detector.u_peak", "1.2", 24, "every cycle", 1'b1)
  `CORE_BANK(detector_bin, "dot fields", "u_detector.u_bin", "1.2", 32, "sum_valid", u_detector.u_bin.sum_valid)
  `CORE_BANK(detector_queue_head, "queue head", "u_detector.u_queue", "1.2", 42, "pop || !out_valid",
    u_detector.u_queue.pop || !u_detector.u_queue.out_valid)
  `CORE_BANK(detector_queue_tail, "queue tail", "u_detector.u_queue", "1.2", 42,
    "push && (tail_valid || out_valid && !pop)",
    u_detector.u_queue.push && (u_detector.u_queue.tail_valid || u_detector.u_queue.out_valid && !u_detector.u_queue.pop))
  `CORE_BANK(pixel_input, "pixel", "u_pixel_in", "1.2", 30, "emit", u_pixel_in.emit)

  `undef CORE_BANK
  `undef HOST_BANK
  `undef TAP_BANK

endmodule

bind porlock porlock_bank_duty u_bank_duty (
  .clk           (clk),
  .pclk          (pclk),
  .tck           (tck),
  .core_rst_n    (core_rst_n),
  .preset_sync_n (preset_sync_n),
  .tck_rst_n     (tck_rst_n),
  .pix_tvalid    (pix_tvalid),
  .pix_tready    (pix_tready),
  .dot_tvalid    (dot_tvalid),
  .dot_tready    (dot_tready)
);
