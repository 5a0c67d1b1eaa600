// Consistency vote and dot record

`default_nettype none

module porlock_vote #(
  parameter int W = 6
) (
  input  wire logic                   clk,
  input  wire logic                   rst_n,
  input  wire logic                   scan_en,

  // Vote entry of pass B
  input  wire logic                   vote_now,
  input  wire logic                   vote_pending,
  input  wire logic                   vote_lookup,
  input  wire logic [9:0]             vote_row,
  input  wire logic                   lookup_found,
  input  wire logic [11:0]            lookup_column,
  input  wire logic [1:0]             vote_code,
  output logic                        vote_valid,
  output logic                        vote_slot,
  output logic [23:0]                 vote_data,

  // Pass C
  input  wire logic                   pass_c,
  input  wire logic                   c_valid,
  input  wire logic [1:0]             c_entry,
  input  wire logic [3:0][5:0]        c_neighbours,
  input  wire logic [W:0][3:0][47:0]  entries,
  input  wire logic [W-1:0][1:0][23:0] votes,
  input  wire logic [7:0]             centre_bin,

  // Record to the dot output
  output logic                        rec_valid,
  output logic [63:0]                 rec_data
);

  localparam int LW = W / 2;

  // Fields of a vote entry
  localparam int V_VALID = 23;
  localparam int V_ROW = 13;
  localparam int V_COLUMN = 1;
  localparam int V_FOUND = 0;

  logic [1:0][23:0] own_votes;

  assign own_votes = votes[LW];

  // Write the new vote entry into a free slot, else over the older row
  logic decoded_now;

  assign decoded_now = vote_lookup && lookup_found;
  assign vote_valid = vote_now && vote_pending;
  assign vote_data = {1'b1, vote_row, decoded_now ? lookup_column : 12'd0, decoded_now};

  always_comb begin
    if (!own_votes[0][V_VALID])
      vote_slot = 1'b0;
    else if (!own_votes[1][V_VALID])
      vote_slot = 1'b1;
    else
      vote_slot = own_votes[0][V_ROW+:10] > own_votes[1][V_ROW+:10];
  end

  // Find the dot's own decoded column
  logic [25:0] dot;
  logic [7:0]  peak;
  logic [1:0]  own_match;
  logic        own_found;
  logic [11:0] own_column;

  assign dot = entries[LW][c_entry][46:21];
  assign peak = entries[LW][c_entry][7:0];

  always_comb begin
    for (int v = 0; v < 2; v++)
      own_match[v] = own_votes[v][V_VALID] && own_votes[v][V_ROW+:10] == dot[17:8];
    if (own_match[0]) begin
      own_found  = own_votes[0][V_FOUND];
      own_column = own_votes[0][V_COLUMN+:12];
    end else if (own_match[1]) begin
      own_found  = own_votes[1][V_FOUND];
      own_column = own_votes[1][V_COLUMN+:12];
    end else begin
      own_found  = 1'b0;
      own_column = 12'd0;
    end
  end

  // Mark the entries of each bin that have a decoded column. Both tables are
  // padded to eight positions, so that every position code reads a value.
  logic [7:0][1:0][3:0]  decoded;
  logic [7:0][1:0][11:0] column_votes;

  always_comb begin
    decoded = '0;
    column_votes = '0;
    for (int p = 0; p < W; p++) begin
      for (int v = 0; v < 2; v++)
        column_votes[p][v] = votes[p][v][V_COLUMN+:12];
      for (int v = 0; v < 2; v++) begin
        for (int k = 0; k < 4; k++) begin
          decoded[p][v][k] = votes[p][v][V_VALID] && votes[p][v][V_FOUND]
                             && votes[p][v][V_ROW+:10] == entries[p][k][38:29];
        end
      end
    end
  end

  // Compare each neighbour's decoded column with the offset it should have
  logic [3:0] found;
  logic [3:0] agree;
  logic [2:0] agreement;

  always_comb begin
    agreement = 3'd0;
    for (int n = 0; n < 4; n++) begin
      logic [2:0]  position;
      logic [1:0]  index;
      logic [1:0]  has_column;
      logic [11:0] column;
      logic [11:0] expected;
      found[n] = c_neighbours[n][5];
      position = c_neighbours[n][4:2];
      index = c_neighbours[n][1:0];
      for (int v = 0; v < 2; v++)
        has_column[v] = decoded[position][v][index];
      column = has_column[0] ? column_votes[position][0] : column_votes[position][1];
      case (n)
        0, 1: expected = own_column - 12'd1;
        2: expected = own_column;
        default: expected = own_column + 12'd1;
      endcase
      agree[n] = own_found && found[n] && |has_column && column == expected;
      agreement = agreement + 3'(agree[n]);
    end
  end

  // Format the record
  logic [14:0] x;
  logic [13:0] y;
  logic        flagged;
  logic [2:0]  min_agree;

  assign x = {centre_bin - 8'(dot[18]), dot[25:19]};
  assign y = {dot[17:8], 4'b0000} + 14'($signed(dot[7:2]));

  // Decode MIN_AGREE, held as MIN_AGREE - 1 with bit 1 inverted
  assign min_agree = {1'b0, ~vote_code[1], vote_code[0]} + 3'd1;
  assign flagged = !(own_found && agreement >= min_agree);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rec_valid <= 1'b0;
    else
      rec_valid <= pass_c && c_valid;
  end

  // Load the record only for a dot, because rec_valid drops it otherwise
  logic record_clk;

  porlock_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (pass_c && c_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_data <= {1'b0, x, y, own_column, dot[1:0], found[0], found[1], found[2], found[3],
                 agreement, own_found, flagged, peak, 3'b000};
  end

endmodule

`default_nettype wire
