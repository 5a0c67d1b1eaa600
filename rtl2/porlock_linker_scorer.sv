// Linker candidate scoring

`default_nettype none

module porlock_linker_scorer #(
  parameter int W = 6
) (
  input  wire logic                  clk,
  input  wire logic                  rst_n,
  input  wire logic                  scan_en,

  // One pass of the centre bin every other cycle
  input  wire logic                  issue,
  input  wire logic [1:0]            issue_pass,
  input  wire logic                  issue_ahead,
  input  wire logic signed [11:0]    due_row,
  input  wire logic signed [11:0]    eligible_row,
  input  wire logic [W-1:0]          in_range,
  output logic                       issue_due,

  // Window, centre bin at position LW + 1, or LW + 2 before a shift
  input  wire logic [W:0][3:0][47:0] entries,
  input  wire logic [W:0][1:0]       ages,

  input  wire logic [8:0]            pitch,
  input  wire logic [5:0]            accept,
  input  wire logic [1:0]            link_lag,

  // Neighbours of the dot of each pass: L for A; L and U for B; L, UL, U and UR for C
  output logic                       a_valid,
  output logic [1:0]                 a_entry,
  output logic [5:0]                 a_left,
  output logic                       b_valid,
  output logic [1:0]                 b_entry,
  output logic [5:0]                 b_left,
  output logic [5:0]                 b_up,
  output logic                       c_valid,
  output logic [1:0]                 c_entry,
  output logic [3:0][5:0]            c_neighbours
);

  localparam int LW = W / 2;
  localparam int CENTRE = LW + 1;
  localparam int HALF = (W + 1) / 2;
  localparam int QUARTER = (HALF + 1) / 2;

  typedef struct packed {
    logic       match;
    logic [6:0] score;
    logic [2:0] position;
    logic [1:0] index;
  } node_t;

  // Pick the better of two candidates, the lower bin on a tie
  function automatic node_t better(input node_t left, input node_t right);
    if (left.match && (!right.match || left.score <= right.score))
      better = left;
    else
      better = right;
  endfunction

  // Pick the newest qualifying entry of a bin
  function automatic logic [2:0] newest(input logic [3:0] qualify, input logic [1:0] age);
    logic [1:0] candidate;
    newest = 3'd0;
    for (int i = 4; i >= 1; i--) begin
      candidate = age - 2'(i);
      if (qualify[candidate])
        newest = {1'b1, candidate};
    end
  endfunction

  // Test a difference against the acceptance half-width
  function automatic logic reaches(input logic [11:0] value, input logic [5:0] limit);
    if (value[11:6] == 6'b000000)
      reaches = value[5:0] <= limit;
    else if (value[11:6] == 6'b111111)
      reaches = {1'b0, value[5:0]} >= 7'd64 - {1'b0, limit};
    else
      reaches = 1'b0;
  endfunction

  // Magnitude of a small difference, 64 when it is out of reach
  function automatic logic [6:0] magnitude(input logic [11:0] value);
    if (value[11:6] == 6'b000000)
      magnitude = {1'b0, value[5:0]};
    else if (value[11:6] == 6'b111111 && value[5:0] != 6'd0)
      magnitude = 7'd64 - {1'b0, value[5:0]};
    else
      magnitude = 7'd64;
  endfunction

  function automatic logic [5:0] magnitude7(input logic [6:0] value);
    magnitude7 = value[6] ? 6'(-value) : value[5:0];
  endfunction

  // Low bits of y = 16 r + oy
  function automatic logic [6:0] low_y(input logic [2:0] row, input logic [5:0] oy);
    low_y = {row, 4'b0000} + {oy[5], oy};
  endfunction

  // S0: select the dot due for this pass. Pass A starts two cycles before
  // the window shifts, and then finds its bin one position further right.
  logic [3:0][47:0] due_bin;
  logic [3:0]       due;
  logic [1:0]       due_entry;
  logic [16:0]      dot;

  assign due_bin = issue_ahead ? entries[CENTRE + 1] : entries[CENTRE];

  always_comb begin
    due_entry = 2'd0;
    for (int k = 0; k < 4; k++) begin
      due[k] = due_bin[k][47] && $signed({2'b00, due_bin[k][38:29]}) == due_row;
      if (due[k])
        due_entry = 2'(k);
    end
  end

  assign dot = {due_bin[due_entry][46:39], due_bin[due_entry][31:23]};
  assign issue_due = issue && |due;

  // Clock each stage's fields only for a pass that carries a dot, because the
  // results of the other passes are dropped with their valid bits. The first
  // stage loads on every pass, so that its enable stays off the due compare,
  // and the pass numbers load on every pass as they steer the valid bits.
  logic select_clk;
  logic qualify_clk;
  logic bins_clk;
  logic fields_clk;
  logic pick_clk;
  logic distance_clk;
  logic tree_clk;
  logic pass_a_clk;
  logic pass_b_clk;
  logic pass_c_clk;

  porlock_clock_gate u_gate_scorer_select (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  logic       s1_busy;
  logic       s1_valid;
  logic [1:0] s1_pass;
  logic [1:0] s1_entry;
  logic [7:0] s1_x;
  logic [5:0] s1_oy;
  logic [6:0] s1_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_busy  <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s1_busy  <= issue;
      s1_valid <= issue_due;
    end
  end

  always_ff @(posedge select_clk) begin
    s1_pass  <= issue_pass;
    s1_entry <= due_entry;
    s1_x     <= dot[16:9];
    s1_oy    <= dot[5:0];
    s1_y     <= low_y(dot[8:6], dot[5:0]);
  end

  // S1: the dot sits LINK_LAG, 2 LINK_LAG or 3 LINK_LAG rows above the newest eligible row
  logic [3:0]  lag_rows;
  logic [11:0] current_base;

  assign lag_rows = {2'b00, link_lag} * (4'(s1_pass) + 4'd1);
  assign current_base = {4'd0, lag_rows, 4'b0000} - 12'($signed(s1_oy));

  logic        s2_busy;
  logic        s2_valid;
  logic        s2_half;
  logic [1:0]  s2_pass;
  logic [1:0]  s2_entry;
  logic [7:0]  s2_x;
  logic [6:0]  s2_y;
  logic [11:0] s2_current;
  logic [11:0] s2_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_busy  <= 1'b0;
      s2_valid <= 1'b0;
      s2_half  <= 1'b0;
    end else if (s1_busy) begin
      s2_busy  <= 1'b1;
      s2_valid <= s1_valid;
      s2_half  <= 1'b0;
    end else begin
      s2_busy  <= s2_busy && !s2_half;
      s2_half  <= 1'b1;
    end
  end

  porlock_clock_gate u_gate_scorer_qualify (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (qualify_clk)
  );

  always_ff @(posedge qualify_clk) begin
    s2_entry   <= s1_entry;
    s2_x       <= s1_x;
    s2_y       <= s1_y;
    s2_current <= current_base;
    s2_up      <= current_base + {3'd0, pitch};
  end

  // S2: qualify the entries for the current row and the row above, half of
  // the bins in each of two cycles. Entries more than 63 rows above the
  // newest eligible row can't qualify, so 12 bits of height are enough.
  logic [HALF-1:0][3:0] half_current;
  logic [HALF-1:0][3:0] half_up;

  always_comb begin
    for (int h = 0; h < HALF; h++) begin
      logic             present;
      logic             centre;
      logic [3:0][16:0] bin_entries;

      // Select the bin of this half
      present = !s2_half && in_range[h];
      centre  = !s2_half && h + 1 == CENTRE;
      for (int k = 0; k < 4; k++)
        bin_entries[k] = {entries[h + 1][k][47], entries[h + 1][k][38:23]};
      for (int b = HALF; b < W; b++) begin
        if (s2_half && b - HALF == h) begin
          present = in_range[b];
          centre  = b + 1 == CENTRE;
          for (int k = 0; k < 4; k++)
            bin_entries[k] = {entries[b + 1][k][47], entries[b + 1][k][38:23]};
        end
      end

      // Qualify its entries
      for (int k = 0; k < 4; k++) begin
        logic signed [11:0] rows_up;
        logic [11:0]        height;
        logic               eligible;
        rows_up  = eligible_row - $signed({2'b00, bin_entries[k][15:6]});
        height   = 12'($signed(bin_entries[k][5:0])) - {2'b00, rows_up[5:0], 4'b0000};
        eligible = present && bin_entries[k][16] && rows_up >= 0 && rows_up < 64
                   && !(centre && s2_entry == 2'(k));
        half_current[h][k] = eligible && reaches(s2_current + height, accept);
        half_up[h][k]      = eligible && reaches(s2_up + height, accept);
      end
    end
  end

  logic              s3_busy;
  logic              s3_valid;
  logic [1:0]        s3_pass;
  logic [1:0]        s3_entry;
  logic [7:0]        s3_x;
  logic [6:0]        s3_y;
  logic [W-1:0][3:0] s3_current;
  logic [W-1:0][3:0] s3_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_busy  <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s3_busy  <= s2_busy && s2_half;
      s3_valid <= s2_valid;
    end
  end

  porlock_clock_gate u_gate_scorer_fields (
    .clk         (clk),
    .enable      (s2_busy && s2_half && s2_valid),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    s3_entry <= s2_entry;
    s3_x     <= s2_x;
    s3_y     <= s2_y;
  end

  // Take each half of the bins in its own cycle of S2
  porlock_clock_gate u_gate_scorer_bins (
    .clk         (clk),
    .enable      (s2_busy && s2_valid),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk) begin
    for (int b = 0; b < W; b++) begin
      if (b < HALF && !s2_half) begin
        s3_current[b] <= half_current[b];
        s3_up[b]      <= half_up[b];
      end
      if (b >= HALF && s2_half) begin
        s3_current[b] <= half_current[b - HALF];
        s3_up[b]      <= half_up[b - HALF];
      end
    end
  end

  // S3: take the newest qualifying entry of each bin as its candidates
  logic [W-1:0][2:0] current_pick;
  logic [W-1:0][2:0] up_pick;
  logic [11:0]       reference_x;

  always_comb begin
    for (int b = 0; b < W; b++) begin
      current_pick[b] = newest(s3_current[b], ages[b + 1]);
      up_pick[b]      = newest(s3_up[b], ages[b + 1]);
    end
  end

  // Positions count from the centre bin, so a shifted dot sits at -128 plus its x mod 128
  assign reference_x = {{5{s3_x[0]}}, s3_x[7:1]};

  logic              s4_busy;
  logic              s4_valid;
  logic [1:0]        s4_pass;
  logic [1:0]        s4_entry;
  logic [6:0]        s4_current_y;
  logic [6:0]        s4_up_y;
  logic [W-1:0][2:0] s4_current;
  logic [W-1:0][2:0] s4_up;
  logic [11:0]       x_left;
  logic [11:0]       x_centre;
  logic [11:0]       x_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_busy  <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s4_busy  <= s3_busy;
      s4_valid <= s3_valid;
    end
  end

  porlock_clock_gate u_gate_scorer_pick (
    .clk         (clk),
    .enable      (s3_busy && s3_valid),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    s4_entry     <= s3_entry;
    s4_current_y <= s3_y;
    s4_up_y      <= s3_y - pitch[6:0];
    s4_current   <= current_pick;
    s4_up        <= up_pick;
    x_left       <= reference_x - {3'd0, pitch};
    x_centre     <= reference_x;
    x_right      <= reference_x + {3'd0, pitch};
  end

  // S4: distances of each candidate from the expected positions. Because the
  // pitch is at least 128 and the acceptance at most 63, an up-row candidate
  // lies within reach of at most one of UL, U and UR.
  logic [W-1:0][5:0] current_dy;
  logic [W-1:0][6:0] current_dx;
  logic [W-1:0][5:0] up_dy;
  logic [W-1:0][1:0] up_side;
  logic [W-1:0][5:0] up_dx;

  always_comb begin
    for (int b = 0; b < W; b++) begin
      logic [3:0][16:0] bin_entries;
      logic [16:0]      current_entry;
      logic [16:0]      up_entry;
      logic [11:0]      current_x;
      logic [11:0]      up_x;
      logic [6:0]       up_left;
      logic [6:0]       up_centre;
      logic [6:0]       up_right;
      for (int k = 0; k < 4; k++)
        bin_entries[k] = {entries[b + 1][k][46:39], entries[b + 1][k][31:23]};
      current_entry = bin_entries[s4_current[b][1:0]];
      up_entry      = bin_entries[s4_up[b][1:0]];
      current_x     = {5'(b - LW) - 5'(current_entry[9]), current_entry[16:10]};
      up_x          = {5'(b - LW) - 5'(up_entry[9]), up_entry[16:10]};

      current_dy[b] = magnitude7(low_y(current_entry[8:6], current_entry[5:0]) - s4_current_y);
      current_dx[b] = magnitude(current_x - x_left);
      up_dy[b]      = magnitude7(low_y(up_entry[8:6], up_entry[5:0]) - s4_up_y);

      up_left   = magnitude(up_x - x_left);
      up_centre = magnitude(up_x - x_centre);
      up_right  = magnitude(up_x - x_right);
      if (!up_left[6]) begin
        up_side[b] = 2'd1;
        up_dx[b]   = up_left[5:0];
      end else if (!up_centre[6]) begin
        up_side[b] = 2'd2;
        up_dx[b]   = up_centre[5:0];
      end else if (!up_right[6]) begin
        up_side[b] = 2'd3;
        up_dx[b]   = up_right[5:0];
      end else begin
        up_side[b] = 2'd0;
        up_dx[b]   = 6'd0;
      end
    end
  end

  logic              s5_busy;
  logic              s5_valid;
  logic [1:0]        s5_pass;
  logic [1:0]        s5_entry;
  logic [W-1:0][2:0] s5_current;
  logic [W-1:0][2:0] s5_up;
  logic [W-1:0][5:0] s5_current_dy;
  logic [W-1:0][6:0] s5_current_dx;
  logic [W-1:0][5:0] s5_up_dy;
  logic [W-1:0][1:0] s5_up_side;
  logic [W-1:0][5:0] s5_up_dx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_busy  <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s5_busy  <= s4_busy;
      s5_valid <= s4_valid;
    end
  end

  porlock_clock_gate u_gate_scorer_distance (
    .clk         (clk),
    .enable      (s4_busy && s4_valid),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    s5_entry      <= s4_entry;
    s5_current    <= s4_current;
    s5_up         <= s4_up;
    s5_current_dy <= current_dy;
    s5_current_dx <= current_dx;
    s5_up_dy      <= up_dy;
    s5_up_side    <= up_side;
    s5_up_dx      <= up_dx;
  end

  // S5: score the candidates and take two levels of the trees
  node_t [3:0][W-1:0]       scored;
  node_t [3:0][HALF-1:0]    level1;
  node_t [3:0][QUARTER-1:0] level2;

  always_comb begin
    for (int b = 0; b < W; b++) begin
      logic       up_reach;
      logic [6:0] up_score;
      up_reach = s5_up[b][2] && s5_up_dx[b] <= accept;
      up_score = {1'b0, s5_up_dx[b]} + {1'b0, s5_up_dy[b]};
      scored[0][b].match = s5_current[b][2] && s5_current_dx[b] <= {1'b0, accept};
      scored[0][b].score = s5_current_dx[b] + {1'b0, s5_current_dy[b]};
      scored[0][b].index = s5_current[b][1:0];
      for (int n = 1; n < 4; n++) begin
        scored[n][b].match = up_reach && s5_up_side[b] == 2'(n);
        scored[n][b].score = up_score;
        scored[n][b].index = s5_up[b][1:0];
      end
      for (int n = 0; n < 4; n++)
        scored[n][b].position = 3'(b);
    end
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < HALF; i++) begin
        if (2 * i + 1 < W)
          level1[n][i] = better(scored[n][2 * i], scored[n][2 * i + 1]);
        else
          level1[n][i] = scored[n][2 * i];
      end
      for (int i = 0; i < QUARTER; i++) begin
        if (2 * i + 1 < HALF)
          level2[n][i] = better(level1[n][2 * i], level1[n][2 * i + 1]);
        else
          level2[n][i] = level1[n][2 * i];
      end
    end
  end

  logic                s6_busy;
  logic                s6_valid;
  logic [1:0]          s6_pass;
  logic [1:0]          s6_entry;
  node_t [3:0][QUARTER-1:0] s6_level2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_busy  <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s6_busy  <= s5_busy;
      s6_valid <= s5_valid;
    end
  end

  porlock_clock_gate u_gate_scorer_tree (
    .clk         (clk),
    .enable      (s5_busy && s5_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    s6_entry  <= s5_entry;
    s6_level2 <= level2;
  end

  // S6: finish the trees
  node_t [3:0]      winner;
  logic  [3:0][5:0] found;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (QUARTER > 1)
        winner[n] = better(s6_level2[n][0], s6_level2[n][QUARTER - 1]);
      else
        winner[n] = s6_level2[n][0];
      found[n] = {winner[n].match, winner[n].position, winner[n].index};
    end
  end

  // Carry the pass numbers
  always_ff @(posedge clk) begin
    if (s1_busy)
      s2_pass <= s1_pass;
    if (s2_busy && s2_half)
      s3_pass <= s2_pass;
    s4_pass <= s3_pass;
    s5_pass <= s4_pass;
    s6_pass <= s5_pass;
  end

  // Hold each pass's result until its commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else if (s6_busy) begin
      case (s6_pass)
        2'd0: a_valid <= s6_valid;
        2'd1: b_valid <= s6_valid;
        default: c_valid <= s6_valid;
      endcase
    end
  end

  porlock_clock_gate u_gate_scorer_pass_a (
    .clk         (clk),
    .enable      (s6_busy && s6_valid && s6_pass == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (pass_a_clk)
  );

  always_ff @(posedge pass_a_clk) begin
    a_entry <= s6_entry;
    a_left  <= found[0];
  end

  porlock_clock_gate u_gate_scorer_pass_b (
    .clk         (clk),
    .enable      (s6_busy && s6_valid && s6_pass == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (pass_b_clk)
  );

  always_ff @(posedge pass_b_clk) begin
    b_entry <= s6_entry;
    b_left  <= found[0];
    b_up    <= found[2];
  end

  porlock_clock_gate u_gate_scorer_pass_c (
    .clk         (clk),
    .enable      (s6_busy && s6_valid && s6_pass >= 2'd2),
    .test_enable (scan_en),
    .gated_clk   (pass_c_clk)
  );

  always_ff @(posedge pass_c_clk) begin
    c_entry      <= s6_entry;
    c_neighbours <= found;
  end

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

  // At most one entry of a bin is due for each pass
  assert property (@(posedge clk) disable iff (checks_off) issue |-> $onehot0(due));

  // Passes enter at least two cycles apart, because S2 takes two
  assert property (@(posedge clk) disable iff (checks_off) issue |=> !issue);

endmodule

`default_nettype wire
