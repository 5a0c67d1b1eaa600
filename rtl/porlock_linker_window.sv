// Linker bin window

`default_nettype none

module porlock_linker_window #(
  parameter int W = 6
) (
  input  wire logic                   clk,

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

  // The window keeps the bins as they were read. A detector write can only
  // add a dot that this sweep does not link, so the window ignores it and
  // marks the entry it replaced, which must then never be written back.
  logic [W-1:0][3:0][47:0] held;
  logic [W:0][3:0]         stale;
  logic [W:0][3:0]         hit;
  logic [3:0]              hit_read;

  always_comb begin
    for (int j = 0; j <= W; j++)
      hit[j] = det_valid && tags[j] == det_bin ? 4'(1) << det_entry : 4'd0;
    hit_read = det_valid && read_bin == det_bin ? 4'(1) << det_entry : 4'd0;
  end

  assign entries = {drb_dout, held};
  assign commit_stale = stale[LW] | hit[LW];

  // Start each frame with an empty window, and tag 8'hFF for bins before the first sweep
  always_ff @(posedge clk) begin
    for (int j = 0; j <= W; j++) begin
      if (init)
        tags[j] <= j > LW ? 8'(j - LW - 1) : 8'hFF;
      else if (shift)
        tags[j] <= j < W ? tags[j + 1] : read_bin;
    end
  end

  // Shift the entries and apply the pass updates
  always_ff @(posedge clk) begin
    for (int j = 0; j < W; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (shift)
          held[j][k] <= j < W - 1 ? held[j + 1][k] : drb_dout[k];
        else if (update_valid && j == LW && update_entry == 2'(k))
          held[j][k] <= update_data;
        if (init)
          held[j][k][47] <= 1'b0;
      end
    end
  end

  // Mark entries replaced since their bin was read
  always_ff @(posedge clk) begin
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
  logic [1:0] read_age;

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

  // Vote entries, loaded from the read data as their bin joins the commit window
  always_ff @(posedge clk) begin
    for (int j = 0; j < W; j++) begin
      for (int v = 0; v < 2; v++) begin
        if (shift)
          votes[j][v] <= j < W - 1 ? votes[j + 1][v] : vb_dout[v][31:8];
        else if (vote_valid && j == LW && vote_slot == 1'(v))
          votes[j][v] <= vote_data;
        if (init)
          votes[j][v][23] <= 1'b0;
      end
    end
  end

endmodule

`default_nettype wire
