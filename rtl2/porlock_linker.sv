// Neighbour linker

`default_nettype none

module porlock_linker #(
  parameter int NUM_CANDIDATES = 12
) (
  input  wire logic                  clk,
  input  wire logic                  rst_n,
  input  wire logic                  scan_en,

  // Configuration
  // verilator lint_off UNUSEDSIGNAL
  input  wire logic [10:0]           cfg_line_pixels,
  // verilator lint_on UNUSEDSIGNAL
  input  wire logic [8:0]            cfg_pitch,
  input  wire logic [5:0]            cfg_accept,
  input  wire logic [1:0]            cfg_link_lag,
  input  wire logic [1:0]            cfg_vote_code,

  // Frame events from the pixel input
  input  wire logic                  frame_start,
  input  wire logic                  line_start,
  input  wire logic [10:0]           line_index,
  input  wire logic                  frame_lines_done,
  input  wire logic [10:0]           frame_height,
  output logic [10:0]                sweeps_started,
  output logic                       linker_idle,

  // Dots from the detector
  input  wire logic                  dot_valid,
  input  wire logic [7:0]            dot_bin,
  input  wire logic [47:0]           dot_record,
  output logic                       dot_ready,

  // Clear after reset and MBIST
  input  wire logic                  clear_start,
  output logic                       clear_done,

  // Dot-row buffers drb0 to drb3
  output logic [3:0]                 drb_men,
  output logic [3:0]                 drb_wen,
  output logic [3:0][7:0]            drb_addr,
  output logic [3:0][47:0]           drb_din,
  input  wire logic [3:0][47:0]      drb_dout,

  // Vote buffers vb0 and vb1
  output logic [1:0]                 vb_men,
  output logic [1:0]                 vb_wen,
  output logic [1:0][7:0]            vb_addr,
  output logic [1:0][31:0]           vb_din,
  input  wire logic [1:0][31:0]      vb_dout,

  // Codeword lookup
  output logic                       lookup_valid,
  output logic [17:0]                lookup_codeword,
  output logic                       lookup_busy,
  input  wire logic                  lookup_found,
  input  wire logic [11:0]           lookup_column,

  // Records to the dot output
  output logic                       rec_valid,
  output logic [63:0]                rec_data,
  input  wire logic [4:0]            fifo_free,
  output logic                       frame_records_done,
  input  wire logic                  trailer_sent
);

  localparam int W = NUM_CANDIDATES / 2;
  localparam int LW = W / 2;
  localparam int BINS = 160;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    CLEAR
  } state_t;

  state_t      state;
  logic        clear_for_start;
  logic [7:0]  clear_address;

  logic [7:0]  line_bins;
  logic [10:0] lines_started;
  logic        lines_done;
  logic [11:0] last_sweep;
  logic [10:0] sweep;
  logic [7:0]  bin;
  logic [10:0] next_sweep;
  logic [7:0]  next_bin;
  logic        frame_swept;

  logic [2:0]  phase;
  logic        cadence;
  logic        scoring;
  logic        committing;
  logic        next_scoring;
  logic        priming;
  logic [7:0]  read_bin;
  logic [7:0]  read_bin_next;

  logic        slot_allowed;
  logic        slot_start;
  logic        credit_ok;
  logic [2:0]  in_flight;
  logic        record_1;
  logic        record_2;
  logic        c_pending;

  logic [3:0]  drb_men_q;
  logic        drb_wen_q;
  logic [7:0]  drb_addr_q;
  logic [47:0] drb_din_q;
  logic        det_write;
  logic [1:0]  det_entry;
  logic [1:0]  vb_men_q;
  logic        vb_wen_q;
  logic [7:0]  vb_addr_q;
  logic [31:0] vb_din_q;

  logic        accept;
  logic [7:0]  pointer_index;
  logic [1:0]  pointer;
  logic [1:0]  round_robin [BINS];

  logic        read_load;
  logic        commit_a;
  logic        commit_b;
  logic        vote_now;
  logic        pass_c;
  logic        issue;
  logic [1:0]  issue_pass;
  logic        shift;
  logic        write_back;

  logic signed [11:0] due_a;
  logic signed [11:0] due_b;
  logic signed [11:0] due_c;
  logic signed [11:0] eligible_row;
  logic signed [11:0] due_row;
  logic [W-1:0]       in_range;
  logic               issue_due;

  logic [W:0][3:0][47:0]   entries;
  logic [W-1:0][1:0][23:0] votes;
  logic [W:0][7:0]         tags;
  logic [W:0][1:0]         ages;
  logic [3:0]              commit_stale;

  logic                    a_valid;
  logic [1:0]              a_entry;
  logic [5:0]              a_left;
  logic                    b_valid;
  logic [1:0]              b_entry;
  logic [5:0]              b_left;
  logic [5:0]              b_up;
  logic                    c_valid;
  logic [1:0]              c_entry;
  logic [3:0][5:0]         c_neighbours;

  logic        update_valid;
  logic [1:0]  update_entry;
  logic [47:0] update_data;
  logic        vote_pending;
  logic        vote_lookup;
  logic [9:0]  vote_row;
  logic        vote_valid;
  logic        vote_slot;
  logic [23:0] vote_data;

  logic        row_write;
  logic        line_count_clk;
  logic        last_sweep_clk;
  logic        sweep_count_clk;
  logic        due_clk;
  logic        read_bin_clk;
  logic        round_robin_clk;
  logic        row_address_clk;
  logic        row_data_clk;
  logic        vote_address_clk;
  logic        vote_data_clk;

  assign line_bins = cfg_line_pixels[10:3];

  // Decode the cadence
  assign read_load  = cadence && phase == 3'd5 && (scoring || priming);
  assign shift      = scoring && phase == 3'd7;
  assign issue      = (next_scoring && phase == 3'd6) || (scoring && (phase == 3'd0 || phase == 3'd2));
  assign issue_pass = phase == 3'd6 ? 2'd0 : phase[2:1] + 2'd1;
  assign commit_a   = committing && phase == 3'd0;
  assign commit_b   = committing && phase == 3'd2;
  assign vote_now   = committing && phase == 3'd6;
  assign pass_c     = committing && phase == 3'd7;
  assign write_back = update_valid && !commit_stale[update_entry];

  // Accept a dot when the dot-row port is free in the next cycle
  assign dot_ready = state != CLEAR && !(cadence && (phase == 3'd0 || phase == 3'd2 || phase == 3'd5));
  assign accept    = dot_valid && dot_ready;

  // Decide on the next slot
  assign next_bin = scoring && bin == line_bins - 8'd1 ? 8'd0 : scoring ? bin + 8'd1 : bin;
  assign next_sweep = scoring && bin == line_bins - 8'd1 ? sweep + 11'd1 : sweep;
  assign frame_swept = lines_done && {1'b0, next_sweep} > last_sweep;
  assign in_flight = 3'(rec_valid) + 3'(record_1) + 3'(record_2) + 3'(scoring && c_pending) + 3'(committing && c_valid);
  assign credit_ok = fifo_free > {2'b00, in_flight};
  assign slot_allowed = state == RUN && !frame_swept && credit_ok
                        && (next_bin != 8'd0 || next_sweep < lines_started || lines_done);
  assign slot_start = slot_allowed && (!cadence || phase == 3'd5);

  // Count lines and sweeps of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lines_done <= 1'b0;
    else if (frame_start)
      lines_done <= 1'b0;
    else if (frame_lines_done)
      lines_done <= 1'b1;
  end

  // A gate whose flops have an asynchronous reset stays open in reset. A
  // two-state simulation that starts with the reset low gives them no falling
  // edge, so they take the reset only on a clock edge.
  porlock_clock_gate u_gate_line_count (
    .clk         (clk),
    .enable      (!rst_n || line_start || frame_start),
    .test_enable (scan_en),
    .gated_clk   (line_count_clk)
  );

  always_ff @(posedge line_count_clk or negedge rst_n) begin
    if (!rst_n)
      lines_started <= 11'd0;
    else if (line_start)
      lines_started <= line_index + 11'd1;
    else
      lines_started <= 11'd0;
  end

  porlock_clock_gate u_gate_last_sweep (
    .clk         (clk),
    .enable      (!rst_n || frame_lines_done),
    .test_enable (scan_en),
    .gated_clk   (last_sweep_clk)
  );

  always_ff @(posedge last_sweep_clk or negedge rst_n) begin
    if (!rst_n)
      last_sweep <= 12'd0;
    else
      last_sweep <= {1'b0, frame_height} + 12'(3 * cfg_link_lag) + 12'd1;
  end

  // The gates of the sweep count and the due rows take slot_start, which
  // settles late in the cycle
  porlock_clock_gate u_gate_sweep_count (
    .clk         (clk),
    .enable      (!rst_n || frame_start || slot_start && next_bin == 8'd0),
    .test_enable (scan_en),
    .gated_clk   (sweep_count_clk)
  );

  always_ff @(posedge sweep_count_clk or negedge rst_n) begin
    if (!rst_n)
      sweeps_started <= 11'd0;
    else if (frame_start)
      sweeps_started <= 11'd0;
    else
      sweeps_started <= next_sweep + 11'd1;
  end

  // Find the rows due for passes A, B and C in the sweep of the slot
  porlock_clock_gate u_gate_due_rows (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    due_a        <= $signed({1'b0, next_sweep}) - 12'(cfg_link_lag) - 12'sd4;
    due_b        <= $signed({1'b0, next_sweep}) - 12'(2 * cfg_link_lag) - 12'sd4;
    due_c        <= $signed({1'b0, next_sweep}) - 12'(3 * cfg_link_lag) - 12'sd4;
    eligible_row <= $signed({1'b0, next_sweep}) - 12'sd4;
  end

  always_comb begin
    case (issue_pass)
      2'd0: due_row = due_a;
      2'd1: due_row = due_b;
      default: due_row = due_c;
    endcase
  end

  // Mask window bins outside the line
  always_comb begin
    for (int b = 0; b < W; b++) begin
      if (b < LW)
        in_range[b] = bin >= 8'(LW - b);
      else
        in_range[b] = bin + 8'(b - LW) < line_bins;
    end
  end

  // Step the frame through sweeps, output and clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      clear_for_start    <= 1'b0;
      clear_address      <= 8'd0;
      clear_done         <= 1'b0;
      frame_records_done <= 1'b0;
    end else begin
      clear_done         <= 1'b0;
      frame_records_done <= 1'b0;
      if (clear_start) begin
        state           <= CLEAR;
        clear_for_start <= 1'b1;
        clear_address   <= 8'd0;
      end else begin
        case (state)
          IDLE: begin
            if (frame_start)
              state <= RUN;
          end
          RUN: begin
            if (!cadence && frame_swept) begin
              state              <= FLUSH;
              frame_records_done <= 1'b1;
            end
          end
          FLUSH: begin
            if (trailer_sent) begin
              state           <= CLEAR;
              clear_for_start <= 1'b0;
              clear_address   <= 8'd0;
            end
          end
          default: begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
              state      <= IDLE;
              clear_done <= clear_for_start;
            end
          end
        endcase
      end
    end
  end

  assign linker_idle = state == IDLE;

  // Run cadences of eight cycles. A cadence scores one slot and commits the
  // slot scored in the cadence before, so the window holds W + 1 bins. The
  // next slot is decided in phase 5, and its pass A starts in phase 6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 3'd0;
      cadence      <= 1'b0;
      scoring      <= 1'b0;
      committing   <= 1'b0;
      next_scoring <= 1'b0;
      priming      <= 1'b0;
      sweep        <= 11'd0;
      bin          <= 8'd0;
      c_pending    <= 1'b0;
    end else if (clear_start || state == CLEAR) begin
      cadence      <= 1'b0;
      scoring      <= 1'b0;
      committing   <= 1'b0;
      next_scoring <= 1'b0;
      priming      <= 1'b0;
    end else if (state == IDLE && frame_start) begin
      phase        <= 3'd5;
      cadence      <= 1'b1;
      priming      <= 1'b1;
      sweep        <= 11'd0;
      bin          <= 8'd0;
    end else if (!cadence) begin
      if (slot_allowed) begin
        phase        <= 3'd6;
        cadence      <= 1'b1;
        next_scoring <= 1'b1;
      end
    end else begin
      phase <= phase + 3'd1;
      if (issue && phase == 3'd2)
        c_pending <= issue_due;
      if (phase == 3'd5)
        next_scoring <= slot_allowed;
      if (phase == 3'd7) begin
        cadence      <= next_scoring || scoring;
        scoring      <= next_scoring;
        committing   <= scoring;
        next_scoring <= 1'b0;
        priming      <= 1'b0;
      end
      if (shift) begin
        bin   <= next_bin;
        sweep <= next_sweep;
      end
    end
  end

  // Read the bin after the newest one in the window
  assign read_bin_next = priming ? tags[W] : tags[W] == line_bins - 8'd1 ? 8'd0 : tags[W] + 8'd1;

  porlock_clock_gate u_gate_read_bin (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_bin_clk)
  );

  always_ff @(posedge read_bin_clk)
    read_bin <= read_bin_next;

  // Count records not yet seen in fifo_free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_1 <= 1'b0;
      record_2 <= 1'b0;
    end else begin
      record_1 <= rec_valid;
      record_2 <= record_1;
    end
  end

  // Step the round-robin entry of each bin. Its read port serves the window
  // in phase 5 of a cadence, when no dot is accepted.
  assign pointer_index = read_load ? read_bin_next : dot_bin;

  always_comb begin
    pointer = 2'd0;
    for (int b = 0; b < BINS; b++) begin
      if (pointer_index == 8'(b))
        pointer = round_robin[b];
    end
  end

  // Clock the pointers on each accepted dot and each clear. A pointer still
  // selects its own bin, so this gate keeps a hold multiplexer on every flop.
  porlock_clock_gate u_gate_round_robin (
    .clk         (clk),
    .enable      (clear_start || (state == FLUSH && trailer_sent) || accept),
    .test_enable (scan_en),
    .gated_clk   (round_robin_clk)
  );

  always_ff @(posedge round_robin_clk) begin
    for (int b = 0; b < BINS; b++) begin
      if (clear_start || (state == FLUSH && trailer_sent))
        round_robin[b] <= 2'd0;
      else if (dot_bin == 8'(b))
        round_robin[b] <= pointer + 2'd1;
    end
  end

  // Drive the dot-row buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drb_men_q <= 4'd0;
      drb_wen_q <= 1'b0;
      det_write <= 1'b0;
    end else begin
      det_write <= 1'b0;
      if (state == CLEAR) begin
        drb_men_q <= 4'hF;
        drb_wen_q <= 1'b1;
      end else if (read_load) begin
        drb_men_q <= 4'hF;
        drb_wen_q <= 1'b0;
      end else if ((commit_a || commit_b) && write_back) begin
        drb_men_q <= 4'(1) << update_entry;
        drb_wen_q <= 1'b1;
      end else if (accept) begin
        drb_men_q <= 4'(1) << pointer;
        drb_wen_q <= 1'b1;
        det_write <= 1'b1;
      end else begin
        drb_men_q <= 4'd0;
      end
    end
  end

  // Clock the address and data of the dot-row buffers for the accesses that
  // load them. A read, a pass write and a detector write fall in different
  // cycles of the cadence.
  assign row_write = (commit_a || commit_b) && write_back;

  porlock_clock_gate u_gate_row_address (
    .clk         (clk),
    .enable      (state == CLEAR || read_load || row_write || accept),
    .test_enable (scan_en),
    .gated_clk   (row_address_clk)
  );

  always_ff @(posedge row_address_clk) begin
    if (state == CLEAR)
      drb_addr_q <= clear_address;
    else if (read_load)
      drb_addr_q <= read_bin_next;
    else if (row_write)
      drb_addr_q <= tags[LW];
    else
      drb_addr_q <= dot_bin;
  end

  porlock_clock_gate u_gate_row_data (
    .clk         (clk),
    .enable      (state == CLEAR || row_write || accept),
    .test_enable (scan_en),
    .gated_clk   (row_data_clk)
  );

  always_ff @(posedge row_data_clk) begin
    if (state == CLEAR)
      drb_din_q <= 48'd0;
    else if (row_write)
      drb_din_q <= update_data;
    else
      drb_din_q <= dot_record;
  end

  always_ff @(posedge clk) begin
    if (accept)
      det_entry <= pointer;
  end

  assign drb_men  = drb_men_q;
  assign drb_wen  = {4{drb_wen_q}};
  assign drb_addr = {4{drb_addr_q}};
  assign drb_din  = {4{drb_din_q}};

  // Drive the vote buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vb_men_q <= 2'd0;
      vb_wen_q <= 1'b0;
    end else if (state == CLEAR) begin
      vb_men_q <= 2'b11;
      vb_wen_q <= 1'b1;
    end else if (read_load) begin
      vb_men_q <= 2'b11;
      vb_wen_q <= 1'b0;
    end else if (vote_valid) begin
      vb_men_q <= 2'(1) << vote_slot;
      vb_wen_q <= 1'b1;
    end else begin
      vb_men_q <= 2'd0;
    end
  end

  porlock_clock_gate u_gate_vote_address (
    .clk         (clk),
    .enable      (state == CLEAR || read_load || vote_valid),
    .test_enable (scan_en),
    .gated_clk   (vote_address_clk)
  );

  always_ff @(posedge vote_address_clk) begin
    if (state == CLEAR)
      vb_addr_q <= clear_address;
    else if (read_load)
      vb_addr_q <= read_bin_next;
    else
      vb_addr_q <= tags[LW];
  end

  porlock_clock_gate u_gate_vote_data (
    .clk         (clk),
    .enable      (state == CLEAR || vote_valid),
    .test_enable (scan_en),
    .gated_clk   (vote_data_clk)
  );

  always_ff @(posedge vote_data_clk) begin
    if (state == CLEAR)
      vb_din_q <= 32'd0;
    else
      vb_din_q <= {vote_data, 8'd0};
  end

  assign vb_men  = vb_men_q;
  assign vb_wen  = {2{vb_wen_q}};
  assign vb_addr = {2{vb_addr_q}};
  assign vb_din  = {2{vb_din_q}};

  porlock_linker_window #(
    .W (W)
  ) u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .init         (state == IDLE && frame_start),
    .shift        (shift),
    .read_load    (read_load),
    .priming      (priming),
    .read_bin     (read_bin),
    .read_pointer (pointer),
    .drb_dout     (drb_dout),
    .vb_dout      (vb_dout),
    .det_valid    (det_write),
    .det_bin      (drb_addr_q),
    .det_entry    (det_entry),
    .update_valid (update_valid),
    .update_entry (update_entry),
    .update_data  (update_data),
    .vote_valid   (vote_valid),
    .vote_slot    (vote_slot),
    .vote_data    (vote_data),
    .entries      (entries),
    .votes        (votes),
    .tags         (tags),
    .ages         (ages),
    .commit_stale (commit_stale)
  );

  porlock_linker_scorer #(
    .W (W)
  ) u_scorer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_pass   (issue_pass),
    .issue_ahead  (scoring && phase == 3'd6),
    .due_row      (due_row),
    .eligible_row (eligible_row),
    .in_range     (in_range),
    .issue_due    (issue_due),
    .entries      (entries),
    .ages         (ages),
    .pitch        (cfg_pitch),
    .accept       (cfg_accept),
    .link_lag     (cfg_link_lag),
    .a_valid      (a_valid),
    .a_entry      (a_entry),
    .a_left       (a_left),
    .b_valid      (b_valid),
    .b_entry      (b_entry),
    .b_left       (b_left),
    .b_up         (b_up),
    .c_valid      (c_valid),
    .c_entry      (c_entry),
    .c_neighbours (c_neighbours)
  );

  porlock_linker_commit #(
    .W (W)
  ) u_commit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .commit_a        (commit_a),
    .commit_b        (commit_b),
    .entries         (entries),
    .a_valid         (a_valid),
    .a_entry         (a_entry),
    .a_left          (a_left),
    .b_valid         (b_valid),
    .b_entry         (b_entry),
    .b_left          (b_left),
    .b_up            (b_up),
    .update_valid    (update_valid),
    .update_entry    (update_entry),
    .update_data     (update_data),
    .lookup_valid    (lookup_valid),
    .lookup_codeword (lookup_codeword),
    .vote_pending    (vote_pending),
    .vote_lookup     (vote_lookup),
    .vote_row        (vote_row)
  );

  // Keep the codebook's compare registers clocked from a lookup to its answer
  assign lookup_busy = committing && phase >= 3'd3 && phase <= 3'd5 && vote_pending && vote_lookup;

  porlock_vote #(
    .W (W)
  ) u_vote (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vote_now      (vote_now),
    .vote_pending  (vote_pending),
    .vote_lookup   (vote_lookup),
    .vote_row      (vote_row),
    .lookup_found  (lookup_found),
    .lookup_column (lookup_column),
    .vote_code     (cfg_vote_code),
    .vote_valid    (vote_valid),
    .vote_slot     (vote_slot),
    .vote_data     (vote_data),
    .pass_c        (pass_c),
    .c_valid       (c_valid),
    .c_entry       (c_entry),
    .c_neighbours  (c_neighbours),
    .entries       (entries),
    .votes         (votes),
    .centre_bin    (tags[LW]),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data)
  );

  // Hold the checks off until the core reset has been low once, because it is
  // X or random until the synchronizer first drives it. The checks read it
  // through checks_off, which keeps Verilator from flagging a reset used both
  // synchronously and asynchronously.
  logic reset_seen = 1'b0;
  logic checks_off;

  initial begin
    wait (!rst_n);
    reset_seen = 1'b1;
  end

  assign checks_off = !rst_n || !reset_seen;

  // A lookup leaves in phase 3 of a commit cadence, so its answer meets the vote in phase 6
  assert property (@(posedge clk) disable iff (checks_off) lookup_valid |-> committing && phase == 3'd3);

  // Every pass selects the row due in the sweep of its slot
  assert property (@(posedge clk) disable iff (checks_off)
    issue |-> due_row == $signed({1'b0, issue_pass == 2'd0 ? next_sweep : sweep})
                         - 12'({1'b0, issue_pass} + 3'd1) * 12'(cfg_link_lag) - 12'sd4);

  // A detector write never meets a linker access of the same cycle
  assert property (@(posedge clk) disable iff (checks_off) accept |=> det_write);

endmodule

`default_nettype wire
