// Linker passes A and B

`default_nettype none

module porlock_linker_commit #(
  parameter int W = 6
) (
  input  wire logic                  clk,
  input  wire logic                  rst_n,
  input  wire logic                  scan_en,

  input  wire logic                  commit_a,
  input  wire logic                  commit_b,
  input  wire logic [W:0][3:0][47:0] entries,

  // Scoring results: found, position and entry of each neighbour
  input  wire logic                  a_valid,
  input  wire logic [1:0]            a_entry,
  input  wire logic [5:0]            a_left,
  input  wire logic                  b_valid,
  input  wire logic [1:0]            b_entry,
  input  wire logic [5:0]            b_left,
  input  wire logic [5:0]            b_up,

  // Entry update of the commit bin
  output logic                       update_valid,
  output logic [1:0]                 update_entry,
  output logic [47:0]                update_data,

  // Codeword lookup and the vote entry it feeds
  output logic                       lookup_valid,
  output logic [17:0]                lookup_codeword,
  output logic                       vote_pending,
  output logic                       vote_lookup,
  output logic [9:0]                 vote_row
);

  localparam int LW = W / 2;

  // Fields of the dot-row record
  localparam int ROW = 29;
  localparam int SYMBOL = 21;
  localparam int PAIR = 17;
  localparam int PAIR_VALID = 16;
  localparam int TRIPLE_VALID = 15;
  localparam int UP_TRIPLE = 9;
  localparam int UP_VALID = 8;

  logic [47:0] a_dot;
  logic [47:0] b_dot;
  logic [1:0]  a_left_symbol;
  logic [1:0]  left_symbol;
  logic [2:0]  left_pair;
  logic [5:0]  up_symbol_pair;
  logic [7:0]  up_triples;

  // Pad the window to eight positions, so that every position code reads an entry
  logic [7:0][3:0][47:0] window;

  always_comb begin
    window = '0;
    for (int p = 0; p <= W && p < 8; p++)
      window[p] = entries[p];
  end

  // Read the dots and their neighbours as they are now
  assign a_dot          = entries[LW][a_entry];
  assign b_dot          = entries[LW][b_entry];
  assign a_left_symbol  = window[a_left[4:2]][a_left[1:0]][SYMBOL+:2];
  assign left_symbol    = window[b_left[4:2]][b_left[1:0]][SYMBOL+:2];
  assign left_pair      = window[b_left[4:2]][b_left[1:0]][PAIR_VALID+:3];
  assign up_symbol_pair = window[b_up[4:2]][b_up[1:0]][PAIR+:6];
  assign up_triples     = window[b_up[4:2]][b_up[1:0]][UP_VALID+:8];

  // Pass A: the left neighbour's symbol
  logic [47:0] a_next;

  always_comb begin
    a_next = a_dot;
    a_next[PAIR+:4] = a_left[5] ? {2'b00, a_left_symbol} : 4'd0;
    a_next[PAIR_VALID] = a_left[5];
    a_next[TRIPLE_VALID] = 1'b0;
  end

  // Pass B: the triple, the up triple and the codeword
  logic [5:0]  up_triple;
  logic        up_known;
  logic        codeword_valid;
  logic [47:0] b_next;

  assign up_triple = {up_symbol_pair[3:0], up_symbol_pair[5:4]};
  assign up_known = b_up[5] && up_triples[7];

  always_comb begin
    b_next = b_dot;
    b_next[PAIR+:4] = b_left[5] ? {left_pair[2:1], left_symbol} : 4'd0;
    b_next[PAIR_VALID] = b_left[5];
    b_next[TRIPLE_VALID] = b_left[5] && left_pair[0];
    b_next[UP_TRIPLE+:6] = up_known ? up_triple : 6'd0;
    b_next[UP_VALID] = up_known;
  end

  assign codeword_valid = b_next[TRIPLE_VALID] && up_known && up_triples[0];

  // Drive the entry update
  assign update_valid = (commit_a && a_valid) || (commit_b && b_valid);
  assign update_entry = commit_a ? a_entry : b_entry;
  assign update_data  = commit_a ? a_next : b_next;

  // Register the lookup request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      vote_pending <= 1'b0;
    end else begin
      lookup_valid <= commit_b && b_valid && codeword_valid;
      if (commit_b)
        vote_pending <= b_valid;
    end
  end

  // Load the request only for a dot, because lookup_valid and vote_pending
  // drop it otherwise
  logic request_clk;

  porlock_clock_gate u_gate_commit (
    .clk         (clk),
    .enable      (commit_b && b_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lookup_codeword <= {up_triples[6:1], up_triple, b_next[PAIR+:4], b_dot[SYMBOL+:2]};
    vote_lookup     <= codeword_valid;
    vote_row        <= b_dot[ROW+:10];
  end

endmodule

`default_nettype wire
