// Round-robin pointer proof

`ifdef FREE_START
`define HOLD(name, expr) if (first) name``_start: assume (expr); else name: assert (expr);
`else
`define HOLD(name, expr) name: assert (expr);
`endif

module round_robin (
  input wire             clk,
  input wire             rst_n,

  // Inputs shared by both linkers
  input wire [10:0]      cfg_line_pixels,
  input wire [8:0]       cfg_pitch,
  input wire [5:0]       cfg_accept,
  input wire [1:0]       cfg_link_lag,
  input wire             frame_start,
  input wire             line_start,
  input wire [10:0]      line_index,
  input wire             frame_lines_done,
  input wire [10:0]      frame_height,
  input wire             dot_valid,
  input wire [7:0]       dot_bin,
  input wire [47:0]      dot_record,
  input wire             clear_start,
  input wire [1:0][31:0] vb_dout,
  input wire [4:0]       fifo_free,
  input wire             trailer_sent,

  // Lookup answers, one per linker
  input wire             original_found,
  input wire [11:0]      original_column,
  input wire             mutant_found,
  input wire [11:0]      mutant_column,

  // Tracked bin and the words read from every other bin
  input wire [7:0]       tracked_bin,
  input wire [3:0][47:0] read_word,
  input wire [3:0][47:0] unrelated_word
);

  localparam int NUM_CANDIDATES = 10;
  localparam int W = NUM_CANDIDATES / 2;
  localparam int LW = W / 2;
  localparam int CENTRE = LW + 1;
  localparam int HALF = (W + 1) / 2;
  localparam int QUARTER = (HALF + 1) / 2;
  localparam int BINS = 160;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] CLEAR = 2'd3;

  // Start from reset, or from any state that meets the relations
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // Linker outputs
  logic              original_dot_ready;
  logic              original_idle;
  logic [10:0]       original_sweeps;
  logic              original_clear_done;
  logic [3:0]        original_drb_men;
  logic [3:0]        original_drb_wen;
  logic [3:0][7:0]   original_drb_addr;
  logic [3:0][47:0]  original_drb_din;
  logic [3:0][47:0]  original_drb_dout;
  logic [1:0]        original_vb_men;
  logic [1:0]        original_vb_wen;
  logic [1:0][7:0]   original_vb_addr;
  logic [1:0][31:0]  original_vb_din;
  logic              original_lookup_valid;
  logic [17:0]       original_codeword;
  logic              original_rec_valid;
  logic [63:0]       original_rec_data;
  logic              original_records_done;

  logic              mutant_dot_ready;
  logic              mutant_idle;
  logic [10:0]       mutant_sweeps;
  logic              mutant_clear_done;
  logic [3:0]        mutant_drb_men;
  logic [3:0]        mutant_drb_wen;
  logic [3:0][7:0]   mutant_drb_addr;
  logic [3:0][47:0]  mutant_drb_din;
  logic [3:0][47:0]  mutant_drb_dout;
  logic [1:0]        mutant_vb_men;
  logic [1:0]        mutant_vb_wen;
  logic [1:0][7:0]   mutant_vb_addr;
  logic [1:0][31:0]  mutant_vb_din;
  logic              mutant_lookup_valid;
  logic [17:0]       mutant_codeword;
  logic              mutant_rec_valid;
  logic [63:0]       mutant_rec_data;
  logic              mutant_records_done;

  porlock_linker #(.NUM_CANDIDATES(NUM_CANDIDATES)) original (
    .clk, .rst_n, .cfg_line_pixels, .cfg_pitch, .cfg_accept, .cfg_link_lag,
    .frame_start, .line_start, .line_index, .frame_lines_done, .frame_height,
    .sweeps_started (original_sweeps), .linker_idle (original_idle),
    .dot_valid, .dot_bin, .dot_record, .dot_ready (original_dot_ready),
    .clear_start, .clear_done (original_clear_done),
    .drb_men (original_drb_men), .drb_wen (original_drb_wen), .drb_addr (original_drb_addr),
    .drb_din (original_drb_din), .drb_dout (original_drb_dout),
    .vb_men (original_vb_men), .vb_wen (original_vb_wen), .vb_addr (original_vb_addr),
    .vb_din (original_vb_din), .vb_dout,
    .lookup_valid (original_lookup_valid), .lookup_codeword (original_codeword),
    .lookup_found (original_found), .lookup_column (original_column),
    .rec_valid (original_rec_valid), .rec_data (original_rec_data), .fifo_free,
    .frame_records_done (original_records_done), .trailer_sent
  );

  porlock_linker_mutant #(.NUM_CANDIDATES(NUM_CANDIDATES)) mutant (
    .clk, .rst_n, .cfg_line_pixels, .cfg_pitch, .cfg_accept, .cfg_link_lag,
    .frame_start, .line_start, .line_index, .frame_lines_done, .frame_height,
    .sweeps_started (mutant_sweeps), .linker_idle (mutant_idle),
    .dot_valid, .dot_bin, .dot_record, .dot_ready (mutant_dot_ready),
    .clear_start, .clear_done (mutant_clear_done),
    .drb_men (mutant_drb_men), .drb_wen (mutant_drb_wen), .drb_addr (mutant_drb_addr),
    .drb_din (mutant_drb_din), .drb_dout (mutant_drb_dout),
    .vb_men (mutant_vb_men), .vb_wen (mutant_vb_wen), .vb_addr (mutant_vb_addr),
    .vb_din (mutant_vb_din), .vb_dout,
    .lookup_valid (mutant_lookup_valid), .lookup_codeword (mutant_codeword),
    .lookup_found (mutant_found), .lookup_column (mutant_column),
    .rec_valid (mutant_rec_valid), .rec_data (mutant_rec_data), .fifo_free,
    .frame_records_done (mutant_records_done), .trailer_sent
  );

  // Rename the entries of a bin. Entry e of the original is entry e + offset
  // of the mutant.
  function automatic logic [3:0][47:0] rotate_words(input logic [3:0][47:0] words, input logic [1:0] offset);
    for (int k = 0; k < 4; k++)
      rotate_words[2'(k) + offset] = words[k];
  endfunction

  function automatic logic [3:0] rotate_bits(input logic [3:0] bits, input logic [1:0] offset);
    for (int k = 0; k < 4; k++)
      rotate_bits[2'(k) + offset] = bits[k];
  endfunction

  // Compare the valid entries of two bins, and require the same valid bits
  function automatic logic same_entries(input logic [3:0][47:0] original_words,
                                        input logic [3:0][47:0] mutant_words, input logic [1:0] offset);
    logic [3:0][47:0] renamed;
    renamed = rotate_words(original_words, offset);
    same_entries = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (renamed[k][47] != mutant_words[k][47])
        same_entries = 1'b0;
      if (renamed[k][47] && renamed[k] != mutant_words[k])
        same_entries = 1'b0;
    end
  endfunction

  // Offset of each bin. Bins past the last one have no pointer and use entry 0.
  function automatic logic [1:0] bin_offset(input logic [7:0] bin);
    bin_offset = 2'd0;
    for (int b = 0; b < BINS; b++)
      if (bin == 8'(b))
        bin_offset = mutant.round_robin[b] - original.round_robin[b];
  endfunction

  logic       run;
  logic [2:0] phase;
  logic       cadence;
  logic       scoring;
  logic       committing;
  logic       next_scoring;
  logic       priming;

  assign run          = original.state == RUN;
  assign phase        = original.phase;
  assign cadence      = original.cadence;
  assign scoring      = original.scoring;
  assign committing   = original.committing;
  assign next_scoring = original.next_scoring;
  assign priming      = original.priming;

  // Pick the read data of untracked bins. The mutant gets the original's
  // words renamed by the pointers that were read with the bin, while both
  // linkers run, and unrelated words otherwise.
  logic [1:0]       read_offset;
  logic [3:0][47:0] mutant_read_word;

  assign read_offset = mutant.u_window.read_age - original.u_window.read_age;
  assign mutant_read_word = run ? rotate_words(read_word, read_offset) : unrelated_word;

  logic [3:0][47:0] original_tracked;
  logic [3:0][47:0] mutant_tracked;

  round_robin_rows original_rows (
    .clk, .rst_n, .men (original_drb_men), .wen (original_drb_wen), .addr (original_drb_addr),
    .din (original_drb_din), .dout (original_drb_dout), .tracked_bin,
    .untracked_word (read_word), .tracked (original_tracked)
  );

  round_robin_rows mutant_rows (
    .clk, .rst_n, .men (mutant_drb_men), .wen (mutant_drb_wen), .addr (mutant_drb_addr),
    .din (mutant_drb_din), .dout (mutant_drb_dout), .tracked_bin,
    .untracked_word (mutant_read_word), .tracked (mutant_tracked)
  );

  // Keep the tracked bin fixed
  logic [7:0] tracked_bin_q;

  always_ff @(posedge clk)
    tracked_bin_q <= tracked_bin;

  always_comb
    if (!first)
      assume (tracked_bin == tracked_bin_q);

  // Mark the tracked bin dirty from a change of its offset until the clear
  // has written zero to all four entries in both linkers
  logic [1:0] tracked_offset;
  logic [1:0] tracked_offset_q;
  logic       tracked_dirty;
  logic       offset_moved;
  logic       tracked_cleared;
  logic       tracked_unknown;

  assign tracked_offset = bin_offset(tracked_bin);
  assign offset_moved = tracked_offset != tracked_offset_q;
  assign tracked_unknown = tracked_dirty || offset_moved;
  assign tracked_cleared = original_drb_men == 4'hF && original_drb_wen == 4'hF
                           && original_drb_addr[0] == tracked_bin && original_drb_din == '0
                           && mutant_drb_men == 4'hF && mutant_drb_wen == 4'hF
                           && mutant_drb_addr[0] == tracked_bin && mutant_drb_din == '0;

  always_ff @(posedge clk) begin
    tracked_offset_q <= tracked_offset;
    tracked_dirty    <= !tracked_cleared && tracked_unknown;
  end

  // Hold frames off after reset until the clear has started, as the control
  // unit does
  logic need_clear;

  always_ff @(posedge clk)
    need_clear <= !rst_n || (need_clear && !clear_start);

  always_comb
    if (need_clear || !rst_n)
      assume (!frame_start);

`ifndef FREE_START
  always_comb
    if (first)
      assume (!rst_n && tracked_dirty && need_clear);
`endif

  // At most one entry of a bin is due for a pass, because each row puts at
  // most one dot into a bin
  always_comb
    if (original.u_scorer.issue)
      assume ((original.u_scorer.due & (original.u_scorer.due - 4'd1)) == 4'd0);

  // Give both linkers the same lookup answer for the same codeword. The
  // codebook answers three cycles after the request.
  logic [2:0][17:0] original_asked;
  logic [2:0][17:0] mutant_asked;

  always_ff @(posedge clk) begin
    original_asked <= {original_asked[1:0], original_codeword};
    mutant_asked   <= {mutant_asked[1:0], mutant_codeword};
  end

  always_comb
    if (original_asked[2] == mutant_asked[2])
      assume (original_found == mutant_found && original_column == mutant_column);

  // Outputs of the linker
  always_comb begin
    `HOLD(dot_ready_same, original_dot_ready == mutant_dot_ready)
    `HOLD(idle_same, original_idle == mutant_idle)
    `HOLD(sweeps_same, original_sweeps == mutant_sweeps)
    `HOLD(clear_done_same, original_clear_done == mutant_clear_done)
    `HOLD(records_done_same, original_records_done == mutant_records_done)
    `HOLD(rec_valid_same, original_rec_valid == mutant_rec_valid)
    `HOLD(rec_data_same, !original_rec_valid || original_rec_data == mutant_rec_data)
    `HOLD(lookup_valid_same, original_lookup_valid == mutant_lookup_valid)
    `HOLD(codeword_same, !original_lookup_valid || original_codeword == mutant_codeword)
    `HOLD(vb_men_same, original_vb_men == mutant_vb_men)
    `HOLD(vb_wen_same, original_vb_men == 2'd0 || original_vb_wen == mutant_vb_wen)
    `HOLD(vb_addr_same, original_vb_men == 2'd0 || original_vb_addr == mutant_vb_addr)
    `HOLD(vb_din_same, original_vb_men == 2'd0 || !original_vb_wen[0] || original_vb_din == mutant_vb_din)
  end

  // Tracked bin, and the pointers read with it. It is read only while the
  // linker runs, and it is clean then.
  logic original_read;
  logic tracked_read;

  assign original_read = original_drb_men != 4'd0 && original_drb_wen == 4'd0;
  assign tracked_read = original_read && original_drb_addr[0] == tracked_bin;

  always_comb begin
    `HOLD(tracked_renamed, tracked_unknown || rotate_words(original_tracked, tracked_offset) == mutant_tracked)
    `HOLD(read_offset_tracked, !(run && tracked_read) || read_offset == tracked_offset)
    `HOLD(clean_in_run, !run || !tracked_unknown)
    `HOLD(dirty_idle_held, !(original.state == IDLE && tracked_unknown) || need_clear || !rst_n || tracked_cleared)
    `HOLD(dirty_clear_ahead, !(original.state == CLEAR && tracked_unknown && original.clear_address != 8'd0)
          || original.clear_address - 8'd1 <= tracked_bin)
    `HOLD(clear_pins, !(original.state == CLEAR && original.clear_address != 8'd0)
          || (original_drb_men == 4'hF && original_drb_wen == 4'hF && original_drb_din == '0
              && original_drb_addr[0] == original.clear_address - 8'd1
              && mutant_drb_men == 4'hF && mutant_drb_wen == 4'hF && mutant_drb_din == '0
              && mutant_drb_addr[0] == original.clear_address - 8'd1))
  end

  // Reads of the dot-row buffers, from the request to the window
  always_comb begin
    `HOLD(read_issued_same, original_rows.read_issued == mutant_rows.read_issued)
    `HOLD(read_issued_whole, original_rows.read_issued == 4'd0 || original_rows.read_issued == 4'hF)
    `HOLD(read_in_run, !original_read || run || (original.state == CLEAR && original.clear_address == 8'd0))
    `HOLD(read_issued_in_run, !original_rows.read_issued[0] || run
          || (original.state == CLEAR && original.clear_address <= 8'd1))
    `HOLD(read_pins_phase, !run
          || (original_read == (cadence && phase == 3'd6 && (scoring || priming))
              && (!original_read || original_drb_addr[0] == original.read_bin)))
    `HOLD(read_issued_phase, !run || original_rows.read_issued[0] == (cadence && phase == 3'd7 && (scoring || priming)))
    `HOLD(read_data_renamed, !(run && original_rows.read_issued[0])
          || (same_entries(original_rows.macro_dout, mutant_rows.macro_dout, read_offset)
              && original_rows.read_issued == 4'hF))
    `HOLD(read_bin_same, !run || (priming && phase == 3'd5) || original.read_bin == mutant.read_bin)
    `HOLD(read_offset_bin, !run || (priming && phase == 3'd5) || read_offset == bin_offset(original.read_bin))
    `HOLD(priming_age, !(run && priming && phase != 3'd5)
          || (mutant.u_window.ages[W] - original.u_window.ages[W] == read_offset
              && original.read_bin == original.u_window.tags[W]
              && rotate_bits(original.u_window.stale[W], read_offset) == mutant.u_window.stale[W]))
  end

  // Macro pins. A write carries the same word to the renamed entry.
  logic original_access;
  logic original_write;

  assign original_access = original_drb_men != 4'd0;
  assign original_write = original_access && original_drb_wen[0];

  always_comb begin
    `HOLD(drb_access_same, original_access == (mutant_drb_men != 4'd0))
    `HOLD(drb_wen_same, !original_access || original_drb_wen == mutant_drb_wen)
    `HOLD(drb_addr_same, !original_access || original_drb_addr == mutant_drb_addr)
    `HOLD(drb_din_same, !original_write || original_drb_din == mutant_drb_din)
    `HOLD(drb_read_all, original_write || original_drb_men == mutant_drb_men)
    `HOLD(original_read_all, !original_read || original_drb_men == 4'hF)
    `HOLD(drb_men_renamed, !original_write || original_drb_addr[0] != tracked_bin || tracked_unknown
          || rotate_bits(original_drb_men, tracked_offset) == mutant_drb_men)
    `HOLD(original_det_write_pins, !original.det_write || (original_drb_men == 4'(1) << original.det_entry && original_drb_wen[0]))
    `HOLD(mutant_det_write_pins, !mutant.det_write || (mutant_drb_men == 4'(1) << mutant.det_entry && mutant_drb_wen[0]))
    `HOLD(det_write_same, original.det_write == mutant.det_write)
    `HOLD(det_entry_renamed, !(run && original.det_write)
          || mutant.det_entry - original.det_entry == bin_offset(original.drb_addr_q))
  end

  // Control of the frame and the cadence
  always_comb begin
    `HOLD(state_same, original.state == mutant.state)
    `HOLD(clear_for_start_same, original.clear_for_start == mutant.clear_for_start)
    `HOLD(clear_address_same, original.clear_address == mutant.clear_address)
    `HOLD(lines_started_same, original.lines_started == mutant.lines_started)
    `HOLD(lines_done_same, original.lines_done == mutant.lines_done)
    `HOLD(last_sweep_same, original.last_sweep == mutant.last_sweep)
    `HOLD(phase_same, original.phase == mutant.phase)
    `HOLD(cadence_same, original.cadence == mutant.cadence)
    `HOLD(scoring_same, original.scoring == mutant.scoring)
    `HOLD(committing_same, original.committing == mutant.committing)
    `HOLD(next_scoring_same, original.next_scoring == mutant.next_scoring)
    `HOLD(priming_same, original.priming == mutant.priming)
    `HOLD(sweep_same, original.sweep == mutant.sweep)
    `HOLD(bin_same, original.bin == mutant.bin)
    `HOLD(c_pending_same, original.c_pending == mutant.c_pending)
    `HOLD(record_1_same, original.record_1 == mutant.record_1)
    `HOLD(record_2_same, original.record_2 == mutant.record_2)
    `HOLD(tags_same, !run || original.u_window.tags == mutant.u_window.tags)
    `HOLD(due_rows_same, !(cadence && (scoring || next_scoring))
          || (original.due_a == mutant.due_a && original.due_b == mutant.due_b
              && original.due_c == mutant.due_c && original.eligible_row == mutant.eligible_row))
  end

  // Cadence of the original. A cadence is idle only between slots and
  // outside RUN, and a slot is decided in phase 5.
  always_comb begin
    `HOLD(idle_cadence, cadence || (!scoring && !committing && !next_scoring && !priming))
    `HOLD(cadence_in_run, run || !cadence)
    `HOLD(next_scoring_phase, !next_scoring || (cadence && phase >= 3'd6))
    `HOLD(priming_phase, !priming || (cadence && phase >= 3'd5 && !scoring && !committing))
  end

  // Window of bins. Every position that holds a valid entry carries the
  // offset of its bin.
  logic [W:0][3:0][47:0] original_entries;
  logic [W:0][3:0][47:0] mutant_entries;
  logic [W:0][1:0]       window_offset;
  logic [W:0]            window_checked;

  assign original_entries = original.u_window.entries;
  assign mutant_entries = mutant.u_window.entries;

  always_comb begin
    for (int j = 0; j <= W; j++) begin
      window_offset[j] = mutant.u_window.ages[j] - original.u_window.ages[j];
      window_checked[j] = run && (j < W || !priming);
    end
  end

  logic [W:0]        window_entries_ok;
  logic [W:0]        window_offset_ok;
  logic [W:0]        window_stale_ok;
  logic [W-1:0][1:0] window_votes_ok;

  always_comb begin
    for (int j = 0; j <= W; j++) begin
      logic [3:0] valid;
      for (int k = 0; k < 4; k++)
        valid[k] = original_entries[j][k][47];
      window_entries_ok[j] = !window_checked[j] || same_entries(original_entries[j], mutant_entries[j], window_offset[j]);
      window_offset_ok[j] = !window_checked[j] || valid == 4'd0
                            || window_offset[j] == bin_offset(original.u_window.tags[j]);
      window_stale_ok[j] = !window_checked[j] || valid == 4'd0
                           || (rotate_bits(original.u_window.stale[j] & valid, window_offset[j])
                               == (mutant.u_window.stale[j] & rotate_bits(valid, window_offset[j])));
    end
    for (int j = 0; j < W; j++) begin
      for (int v = 0; v < 2; v++)
        window_votes_ok[j][v] = !run || (original.u_window.votes[j][v][23] == mutant.u_window.votes[j][v][23]
                                         && (!original.u_window.votes[j][v][23]
                                             || original.u_window.votes[j][v] == mutant.u_window.votes[j][v]));
    end
  end

  always_comb begin
    `HOLD(window_entries_renamed, &window_entries_ok)
    `HOLD(window_offset_bin, &window_offset_ok)
    `HOLD(window_stale_renamed, &window_stale_ok)
    `HOLD(window_votes_same, &window_votes_ok)
  end

  // Offsets and valid bits of the original window, padded so that any
  // position code reads an empty position
  logic [15:0][1:0] offset_at;
  logic [15:0][3:0] valid_at;

  always_comb begin
    offset_at = '0;
    valid_at = '0;
    for (int p = 0; p <= W; p++) begin
      offset_at[p] = window_offset[p];
      for (int k = 0; k < 4; k++)
        valid_at[p][k] = original_entries[p][k][47];
    end
  end

  // An entry number of the original names a valid entry at a window
  // position, and the mutant holds the renamed number
  function automatic logic same_entry(input logic [15:0][1:0] offsets, input logic [15:0][3:0] valids,
                                      input logic [3:0] position, input logic [1:0] original_index,
                                      input logic [1:0] mutant_index);
    same_entry = valids[position][original_index] && mutant_index == original_index + offsets[position];
  endfunction

  // Candidate masks rename like the entries and mark only valid entries
  function automatic logic same_mask(input logic [15:0][1:0] offsets, input logic [15:0][3:0] valids,
                                     input logic [3:0] position, input logic [3:0] original_mask,
                                     input logic [3:0] mutant_mask);
    same_mask = (original_mask & ~valids[position]) == 4'd0
                && rotate_bits(original_mask, offsets[position]) == mutant_mask;
  endfunction

  // Newest-entry picks: found bit, then the entry when found
  function automatic logic same_pick(input logic [15:0][1:0] offsets, input logic [15:0][3:0] valids,
                                     input logic [3:0] position, input logic [2:0] original_pick,
                                     input logic [2:0] mutant_pick);
    same_pick = original_pick[2] == mutant_pick[2]
                && (!original_pick[2] || same_entry(offsets, valids, position, original_pick[1:0], mutant_pick[1:0]));
  endfunction

  // Neighbour codes: found bit, then position and entry when found. Before
  // the shift of their slot, scorer position b is window position b + 1.
  function automatic logic same_found(input logic [15:0][1:0] offsets, input logic [15:0][3:0] valids,
                                      input logic shifted, input logic [5:0] original_code,
                                      input logic [5:0] mutant_code);
    logic [3:0] position;
    position = {1'b0, original_code[4:2]} + (shifted ? 4'd0 : 4'd1);
    same_found = original_code[5] == mutant_code[5]
                 && (!original_code[5] || (original_code[4:2] == mutant_code[4:2]
                     && same_entry(offsets, valids, position, original_code[1:0], mutant_code[1:0])));
  endfunction

  // Scorer stages of the original against the cadence. S2 takes two cycles.
  always_comb begin
    if (original.state != CLEAR) begin
      `HOLD(s1_busy_phase, original.u_scorer.s1_busy
            == (cadence && ((phase == 3'd7 && next_scoring) || ((phase == 3'd1 || phase == 3'd3) && scoring))))
      `HOLD(s2_first_phase, (original.u_scorer.s2_busy && !original.u_scorer.s2_half)
            == (cadence && scoring && (phase == 3'd0 || phase == 3'd2 || phase == 3'd4)))
      `HOLD(s2_second_phase, (original.u_scorer.s2_busy && original.u_scorer.s2_half)
            == (cadence && scoring && (phase == 3'd1 || phase == 3'd3 || phase == 3'd5)))
      `HOLD(s3_busy_phase, original.u_scorer.s3_busy
            == (cadence && scoring && (phase == 3'd2 || phase == 3'd4 || phase == 3'd6)))
      `HOLD(s4_busy_phase, original.u_scorer.s4_busy
            == (cadence && scoring && (phase == 3'd3 || phase == 3'd5 || phase == 3'd7)))
      `HOLD(s5_busy_phase, original.u_scorer.s5_busy
            == (cadence && ((scoring && (phase == 3'd4 || phase == 3'd6)) || (committing && phase == 3'd0))))
      `HOLD(s6_busy_phase, original.u_scorer.s6_busy
            == (cadence && ((scoring && (phase == 3'd5 || phase == 3'd7)) || (committing && phase == 3'd1))))
      `HOLD(s1_pass_phase, !original.u_scorer.s1_busy
            || original.u_scorer.s1_pass == (phase == 3'd7 ? 2'd0 : phase == 3'd1 ? 2'd1 : 2'd2))
      `HOLD(s2_pass_phase, !original.u_scorer.s2_busy
            || original.u_scorer.s2_pass == (phase <= 3'd1 ? 2'd0 : phase <= 3'd3 ? 2'd1 : 2'd2))
      `HOLD(s3_pass_phase, !original.u_scorer.s3_busy
            || original.u_scorer.s3_pass == (phase == 3'd2 ? 2'd0 : phase == 3'd4 ? 2'd1 : 2'd2))
      `HOLD(s4_pass_phase, !original.u_scorer.s4_busy
            || original.u_scorer.s4_pass == (phase == 3'd3 ? 2'd0 : phase == 3'd5 ? 2'd1 : 2'd2))
      `HOLD(s5_pass_phase, !original.u_scorer.s5_busy
            || original.u_scorer.s5_pass == (phase == 3'd4 ? 2'd0 : phase == 3'd6 ? 2'd1 : 2'd2))
      `HOLD(s6_pass_phase, !original.u_scorer.s6_busy
            || original.u_scorer.s6_pass == (phase == 3'd5 ? 2'd0 : phase == 3'd7 ? 2'd1 : 2'd2))
    end else begin
      `HOLD(s1_drained, original.clear_address < 8'd1 || !original.u_scorer.s1_busy)
      `HOLD(s2_first_drained, original.clear_address < 8'd2 || !(original.u_scorer.s2_busy && !original.u_scorer.s2_half))
      `HOLD(s2_drained, original.clear_address < 8'd3 || !original.u_scorer.s2_busy)
      `HOLD(s3_drained, original.clear_address < 8'd4 || !original.u_scorer.s3_busy)
      `HOLD(s4_drained, original.clear_address < 8'd5 || !original.u_scorer.s4_busy)
      `HOLD(s5_drained, original.clear_address < 8'd6 || !original.u_scorer.s5_busy)
      `HOLD(s6_drained, original.clear_address < 8'd7 || !original.u_scorer.s6_busy)
    end
  end

  // Scorer control of both linkers
  always_comb begin
    `HOLD(s1_control_same, original.u_scorer.s1_busy == mutant.u_scorer.s1_busy
          && original.u_scorer.s1_valid == mutant.u_scorer.s1_valid
          && (!original.u_scorer.s1_busy || original.u_scorer.s1_pass == mutant.u_scorer.s1_pass))
    `HOLD(s2_control_same, original.u_scorer.s2_busy == mutant.u_scorer.s2_busy
          && original.u_scorer.s2_half == mutant.u_scorer.s2_half
          && original.u_scorer.s2_valid == mutant.u_scorer.s2_valid
          && (!original.u_scorer.s2_busy || original.u_scorer.s2_pass == mutant.u_scorer.s2_pass))
    `HOLD(s3_control_same, original.u_scorer.s3_busy == mutant.u_scorer.s3_busy
          && original.u_scorer.s3_valid == mutant.u_scorer.s3_valid
          && (!original.u_scorer.s3_busy || original.u_scorer.s3_pass == mutant.u_scorer.s3_pass))
    `HOLD(s4_control_same, original.u_scorer.s4_busy == mutant.u_scorer.s4_busy
          && original.u_scorer.s4_valid == mutant.u_scorer.s4_valid
          && (!original.u_scorer.s4_busy || original.u_scorer.s4_pass == mutant.u_scorer.s4_pass))
    `HOLD(s5_control_same, original.u_scorer.s5_busy == mutant.u_scorer.s5_busy
          && original.u_scorer.s5_valid == mutant.u_scorer.s5_valid
          && (!original.u_scorer.s5_busy || original.u_scorer.s5_pass == mutant.u_scorer.s5_pass))
    `HOLD(s6_control_same, original.u_scorer.s6_busy == mutant.u_scorer.s6_busy
          && original.u_scorer.s6_valid == mutant.u_scorer.s6_valid
          && (!original.u_scorer.s6_busy || original.u_scorer.s6_pass == mutant.u_scorer.s6_pass))
    `HOLD(result_valid_same, original.u_scorer.a_valid == mutant.u_scorer.a_valid
          && original.u_scorer.b_valid == mutant.u_scorer.b_valid
          && original.u_scorer.c_valid == mutant.u_scorer.c_valid)
  end

  // Scorer data of a valid pass. The dot's own entry sits at CENTRE until
  // its slot shifts, and pass A reads it at CENTRE + 1 before the shift that
  // ends the cadence in which it is issued.
  logic live_1;
  logic live_2;
  logic live_3;
  logic live_4;
  logic live_5;
  logic live_6;
  logic [3:0] s1_position;
  logic [3:0] s5_position;
  logic [3:0] s6_position;

  assign live_1 = original.u_scorer.s1_busy && original.u_scorer.s1_valid;
  assign live_2 = original.u_scorer.s2_busy && original.u_scorer.s2_valid;
  assign live_3 = original.u_scorer.s3_busy && original.u_scorer.s3_valid;
  assign live_4 = original.u_scorer.s4_busy && original.u_scorer.s4_valid;
  assign live_5 = original.u_scorer.s5_busy && original.u_scorer.s5_valid;
  assign live_6 = original.u_scorer.s6_busy && original.u_scorer.s6_valid;
  assign s1_position = phase == 3'd7 && scoring ? 4'(CENTRE + 1) : 4'(CENTRE);
  assign s5_position = phase == 3'd0 ? 4'(LW) : 4'(CENTRE);
  assign s6_position = phase == 3'd1 ? 4'(LW) : 4'(CENTRE);

  always_comb begin
    `HOLD(s1_same, !(run && live_1)
          || (original.u_scorer.s1_x == mutant.u_scorer.s1_x && original.u_scorer.s1_oy == mutant.u_scorer.s1_oy
              && original.u_scorer.s1_y == mutant.u_scorer.s1_y
              && same_entry(offset_at, valid_at, s1_position, original.u_scorer.s1_entry, mutant.u_scorer.s1_entry)))
    `HOLD(s2_same, !(run && live_2)
          || (original.u_scorer.s2_x == mutant.u_scorer.s2_x && original.u_scorer.s2_y == mutant.u_scorer.s2_y
              && original.u_scorer.s2_current == mutant.u_scorer.s2_current
              && original.u_scorer.s2_up == mutant.u_scorer.s2_up
              && same_entry(offset_at, valid_at, 4'(CENTRE), original.u_scorer.s2_entry, mutant.u_scorer.s2_entry)))
    `HOLD(s3_same, !(run && live_3)
          || (original.u_scorer.s3_x == mutant.u_scorer.s3_x && original.u_scorer.s3_y == mutant.u_scorer.s3_y
              && same_entry(offset_at, valid_at, 4'(CENTRE), original.u_scorer.s3_entry, mutant.u_scorer.s3_entry)))
    `HOLD(s4_same, !(run && live_4)
          || (original.u_scorer.s4_current_y == mutant.u_scorer.s4_current_y
              && original.u_scorer.s4_up_y == mutant.u_scorer.s4_up_y
              && original.u_scorer.x_left == mutant.u_scorer.x_left
              && original.u_scorer.x_centre == mutant.u_scorer.x_centre
              && original.u_scorer.x_right == mutant.u_scorer.x_right
              && same_entry(offset_at, valid_at, 4'(CENTRE), original.u_scorer.s4_entry, mutant.u_scorer.s4_entry)))
    `HOLD(s5_same, !(run && live_5)
          || same_entry(offset_at, valid_at, s5_position, original.u_scorer.s5_entry, mutant.u_scorer.s5_entry))
    `HOLD(s6_same, !(run && live_6)
          || same_entry(offset_at, valid_at, s6_position, original.u_scorer.s6_entry, mutant.u_scorer.s6_entry))
  end

  logic [W-1:0]              masks_2_ok;
  logic [W-1:0]              masks_3_ok;
  logic [W-1:0]              picks_4_ok;
  logic [W-1:0]              picks_5_ok;
  logic [3:0][QUARTER-1:0]   nodes_6_ok;

  always_comb begin
    masks_2_ok = '1;
    for (int b = 0; b < W; b++) begin
      logic [3:0] position;
      logic [3:0] shifted_position;
      logic       masks_same;
      position = 4'(b + 1);
      shifted_position = phase == 3'd0 ? 4'(b) : 4'(b + 1);
      masks_same = same_mask(offset_at, valid_at, position, original.u_scorer.s3_current[b], mutant.u_scorer.s3_current[b])
                   && same_mask(offset_at, valid_at, position, original.u_scorer.s3_up[b], mutant.u_scorer.s3_up[b]);
      if (b < HALF)
        masks_2_ok[b] = !(run && live_2 && original.u_scorer.s2_half) || masks_same;
      masks_3_ok[b] = !(run && live_3) || masks_same;
      picks_4_ok[b] = !(run && live_4)
            || (same_pick(offset_at, valid_at, position, original.u_scorer.s4_current[b], mutant.u_scorer.s4_current[b])
                && same_pick(offset_at, valid_at, position, original.u_scorer.s4_up[b], mutant.u_scorer.s4_up[b]));
      picks_5_ok[b] = !(run && live_5)
            || (same_pick(offset_at, valid_at, shifted_position, original.u_scorer.s5_current[b], mutant.u_scorer.s5_current[b])
                && same_pick(offset_at, valid_at, shifted_position, original.u_scorer.s5_up[b], mutant.u_scorer.s5_up[b])
                && (!original.u_scorer.s5_current[b][2]
                    || (original.u_scorer.s5_current_dx[b] == mutant.u_scorer.s5_current_dx[b]
                        && original.u_scorer.s5_current_dy[b] == mutant.u_scorer.s5_current_dy[b]))
                && (!original.u_scorer.s5_up[b][2]
                    || (original.u_scorer.s5_up_dx[b] == mutant.u_scorer.s5_up_dx[b]
                        && original.u_scorer.s5_up_dy[b] == mutant.u_scorer.s5_up_dy[b]
                        && original.u_scorer.s5_up_side[b] == mutant.u_scorer.s5_up_side[b])));
    end
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < QUARTER; i++) begin
        logic [12:0] original_node;
        logic [12:0] mutant_node;
        original_node = original.u_scorer.s6_level2[n][i];
        mutant_node = mutant.u_scorer.s6_level2[n][i];
        nodes_6_ok[n][i] = !(run && live_6)
              || (original_node[12] == mutant_node[12]
                  && (!original_node[12] || (original_node[11:5] == mutant_node[11:5]
                      && same_found(offset_at, valid_at, phase == 3'd1,
                                    {original_node[12], original_node[4:0]}, {mutant_node[12], mutant_node[4:0]}))));
      end
    end
  end

  always_comb begin
    `HOLD(s3_masks_2_renamed_0, masks_2_ok[0])
    `HOLD(s3_masks_2_renamed_1, masks_2_ok[1])
    `HOLD(s3_masks_2_renamed_2, masks_2_ok[2])
    `HOLD(s3_masks_renamed_0, masks_3_ok[0])
    `HOLD(s3_masks_renamed_1, masks_3_ok[1])
    `HOLD(s3_masks_renamed_2, masks_3_ok[2])
    `HOLD(s3_masks_renamed_3, masks_3_ok[3])
    `HOLD(s3_masks_renamed_4, masks_3_ok[4])
    `HOLD(s4_picks_renamed, &picks_4_ok)
    `HOLD(s5_picks_renamed, &picks_5_ok)
    `HOLD(s6_nodes_renamed, &nodes_6_ok)
  end

  // Results held for the commit. Pass A is read by commit_a after the shift
  // of its slot, pass B by commit_b and pass C by the record.
  logic a_live;
  logic b_live;
  logic c_live;

  assign a_live = cadence && ((scoring && phase >= 3'd6) || (committing && phase == 3'd0));
  assign b_live = cadence && committing && phase <= 3'd2;
  assign c_live = cadence && committing && phase >= 3'd2;

  always_comb begin
    `HOLD(a_same, !(run && a_live && original.u_scorer.a_valid)
          || (same_entry(offset_at, valid_at, phase == 3'd0 ? 4'(LW) : 4'(CENTRE),
                         original.u_scorer.a_entry, mutant.u_scorer.a_entry)
              && same_found(offset_at, valid_at, phase == 3'd0, original.u_scorer.a_left, mutant.u_scorer.a_left)))
    `HOLD(b_same, !(run && b_live && original.u_scorer.b_valid)
          || (same_entry(offset_at, valid_at, 4'(LW), original.u_scorer.b_entry, mutant.u_scorer.b_entry)
              && same_found(offset_at, valid_at, 1'b1, original.u_scorer.b_left, mutant.u_scorer.b_left)
              && same_found(offset_at, valid_at, 1'b1, original.u_scorer.b_up, mutant.u_scorer.b_up)))
    `HOLD(c_same, !(run && c_live && original.u_scorer.c_valid)
          || (same_entry(offset_at, valid_at, 4'(LW), original.u_scorer.c_entry, mutant.u_scorer.c_entry)
              && same_found(offset_at, valid_at, 1'b1, original.u_scorer.c_neighbours[0], mutant.u_scorer.c_neighbours[0])
              && same_found(offset_at, valid_at, 1'b1, original.u_scorer.c_neighbours[1], mutant.u_scorer.c_neighbours[1])
              && same_found(offset_at, valid_at, 1'b1, original.u_scorer.c_neighbours[2], mutant.u_scorer.c_neighbours[2])
              && same_found(offset_at, valid_at, 1'b1, original.u_scorer.c_neighbours[3], mutant.u_scorer.c_neighbours[3])))
  end

  // Lookup and vote entry of pass B. The codeword register holds from the
  // request to the vote.
  always_comb begin
    `HOLD(vote_pending_same, original.u_commit.vote_pending == mutant.u_commit.vote_pending)
    `HOLD(vote_entry_same, !original.u_commit.vote_pending
          || (original.u_commit.vote_row == mutant.u_commit.vote_row
              && original.u_commit.vote_lookup == mutant.u_commit.vote_lookup))
    `HOLD(vote_codeword_same, !(original.u_commit.vote_pending && original.u_commit.vote_lookup)
          || original_codeword == mutant_codeword)
    `HOLD(lookup_pending, !original_lookup_valid || (original.u_commit.vote_pending && original.u_commit.vote_lookup))
    `HOLD(original_asked_held, !(cadence && committing)
          || ((phase < 3'd4 || original_asked[0] == original_codeword)
              && (phase < 3'd5 || original_asked[1] == original_codeword)
              && (phase < 3'd6 || original_asked[2] == original_codeword)))
    `HOLD(mutant_asked_held, !(cadence && committing)
          || ((phase < 3'd4 || mutant_asked[0] == mutant_codeword)
              && (phase < 3'd5 || mutant_asked[1] == mutant_codeword)
              && (phase < 3'd6 || mutant_asked[2] == mutant_codeword)))
  end

endmodule

// Dot-row buffers drb0 to drb3 with one bin kept. A read of any other bin
// returns the word given for it.
module round_robin_rows (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [3:0]       men,
  input  wire [3:0]       wen,
  input  wire [3:0][7:0]  addr,
  input  wire [3:0][47:0] din,
  output logic [3:0][47:0] dout,
  input  wire [7:0]       tracked_bin,
  input  wire [3:0][47:0] untracked_word,
  output logic [3:0][47:0] tracked
);

  logic [3:0][47:0] macro_dout;
  logic [3:0]       read_issued;

  // Access the macro on the clock edge, as the kit's model does
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (men[k] && wen[k] && addr[k] == tracked_bin)
        tracked[k] <= din[k];
      if (men[k] && !wen[k])
        macro_dout[k] <= addr[k] == tracked_bin ? tracked[k] : untracked_word[k];
    end
  end

  // Register the read data at the pins, as the wrapper does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 4'd0;
    else
      read_issued <= men & ~wen;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (read_issued[k])
        dout[k] <= macro_dout[k];
  end

endmodule
