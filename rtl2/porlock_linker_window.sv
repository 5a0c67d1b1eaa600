// Linker bin window

`default_nettype none

module porlock_linker_window #(
  parameter int W = 6
) (
  input  wire logic                   clk,
  input  wire logic                   scan_en,

  // Sequencing
  input  wire logic                   init,
  input  wire logic                   shift,
  input  wire logic                   read_load,
  input  wire logic                   priming,
  input  wire logic [7:0]             read_bin,
  input  wire logic [1:0]             read_pointer,

  // Read data of the newest bin, held by the macro wrappers until the next read
  input  wire logic [3:0][47:0]       drb_dout,
  input  wire logic [1:0][31:0]       vb_dout,

  // Detector write, as presented to the macro in this cycle
  input  wire logic                   det_valid,
  input  wire logic [7:0]             det_bin,
  input  wire logic [1:0]             det_entry,

  // Pass updates of the commit bin
  input  wire logic                   update_valid,
  input  wire logic [1:0]             update_entry,
  input  wire logic [47:0]            update_data,
  input  wire logic                   vote_valid,
  input  wire logic                   vote_slot,
  input  wire logic [23:0]            vote_data,

  // Contents
  output logic [W:0][3:0][47:0]       entries,
  output logic [W-1:0][1:0][23:0]     votes,
  output logic [W:0][7:0]             tags,
  output logic [W:0][1:0]             ages,
  output logic [3:0]                  commit_stale
);

  localparam int LW = W / 2;
  localparam int RIGHT = W - LW - 1;

  // The window keeps the bins as they were read. A detector write can only
  // add a dot that this sweep does not link, so the window ignores it and
  // marks the entry it replaced, which must then never be written back.
  logic [W-1:0][3:0][47:0]     held;
  logic [LW-1:0][3:0][47:0]    left_held;
  logic [3:0][47:0]            commit_held;
  logic [RIGHT-1:0][3:0][47:0] right_held;
  logic [LW-1:0][1:0][23:0]    left_votes;
  logic [1:0][23:0]            commit_votes;
  logic [RIGHT-1:0][1:0][23:0] right_votes;
  logic [W:0][3:0]             stale;
  logic [W:0][3:0]             hit;
  logic [3:0]                  hit_read;
  logic [1:0]                  read_age;
  logic                        window_clk;
  logic                        stale_clk;

  always_comb begin
    for (int j = 0; j <= W; j++)
      hit[j] = det_valid && tags[j] == det_bin ? 4'(1) << det_entry : 4'd0;
    hit_read = det_valid && read_bin == det_bin ? 4'(1) << det_entry : 4'd0;
  end

  // Join the bins left of the commit bin, the commit bin and those right of it
  assign held = {right_held, commit_held, left_held};
  assign votes = {right_votes, commit_votes, left_votes};
  assign entries = {drb_dout, held};
  assign commit_stale = stale[LW] | hit[LW];

  // Clock the window at each shift and at the frame start. An entry's fields
  // other than its valid bit are free while it is invalid, so the frame start
  // may load them with the shifted values.
  porlock_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (init || shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Start each frame with an empty window, and tag 8'hFF for bins before the first sweep
  always_ff @(posedge window_clk) begin
    for (int j = 0; j <= W; j++) begin
      if (init)
        tags[j] <= j > LW ? 8'(j - LW - 1) : 8'hFF;
      else
        tags[j] <= j < W ? tags[j + 1] : read_bin;
    end
  end

  // Shift the bins on either side of the commit bin
  always_ff @(posedge window_clk) begin
    for (int j = 0; j < LW; j++) begin
      for (int k = 0; k < 4; k++)
        left_held[j][k] <= {!init && held[j + 1][k][47], held[j + 1][k][46:0]};
      for (int v = 0; v < 2; v++)
        left_votes[j][v] <= {!init && votes[j + 1][v][23], votes[j + 1][v][22:0]};
    end
    for (int j = 0; j < RIGHT; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (j < RIGHT - 1)
          right_held[j][k] <= {!init && right_held[j + 1][k][47], right_held[j + 1][k][46:0]};
        else
          right_held[j][k] <= {!init && drb_dout[k][47], drb_dout[k][46:0]};
      end
      for (int v = 0; v < 2; v++) begin
        if (j < RIGHT - 1)
          right_votes[j][v] <= {!init && right_votes[j + 1][v][23], right_votes[j + 1][v][22:0]};
        else
          right_votes[j][v] <= {!init && vb_dout[v][31], vb_dout[v][30:8]};
      end
    end
  end

  // Shift the commit bin's entries and apply the pass updates
  for (genvar k = 0; k < 4; k++) begin : g_commit_entry
    logic        entry_clk;
    logic [47:0] entry;

    porlock_clock_gate u_gate_commit_entry (
      .clk         (clk),
      .enable      (init || shift || update_valid && update_entry == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (init || shift)
        entry <= {!init && right_held[0][k][47], right_held[0][k][46:0]};
      else
        entry <= update_data;
    end

    assign commit_held[k] = entry;
  end

  for (genvar v = 0; v < 2; v++) begin : g_commit_vote
    logic        vote_clk;
    logic [23:0] vote;

    porlock_clock_gate u_gate_commit_vote (
      .clk         (clk),
      .enable      (init || shift || vote_valid && vote_slot == 1'(v)),
      .test_enable (scan_en),
      .gated_clk   (vote_clk)
    );

    always_ff @(posedge vote_clk) begin
      if (init || shift)
        vote <= {!init && right_votes[0][v][23], right_votes[0][v][22:0]};
      else
        vote <= vote_data;
    end

    assign commit_votes[v] = vote;
  end

  // Mark entries replaced since their bin was read. The gate opens on every
  // detector write, though only a write to a window bin changes a mark.
  porlock_clock_gate u_gate_window_stale (
    .clk         (clk),
    .enable      (init || shift || det_valid || read_load && priming),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  always_ff @(posedge stale_clk) begin
    for (int j = 0; j <= W; j++) begin
      if (init || (j == W && read_load && priming))
        stale[j] <= 4'd0;
      else if (shift)
        stale[j] <= j < W ? stale[j + 1] | hit[j + 1] : hit_read;
      else
        stale[j] <= stale[j] | hit[j];
    end
  end

  // Keep the round-robin pointer of each bin as read, which orders its entries by age
  always_ff @(posedge clk) begin
    if (read_load)
      read_age <= read_pointer;
    for (int j = 0; j <= W; j++) begin
      if (init)
        ages[j] <= 2'd0;
      else if (j == W && read_load && priming)
        ages[j] <= read_pointer;
      else if (shift)
        ages[j] <= j < W ? ages[j + 1] : read_age;
    end
  end

endmodule

`default_nettype wire
