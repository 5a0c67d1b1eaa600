// Codeword lookup

`default_nettype none

module porlock_codebook (
  input  wire logic             clk,
  input  wire logic             rst_n,
  input  wire logic             scan_en,

  // Codebook macros cb0 and cb1
  output logic [1:0]            cb_men,
  output logic [1:0]            cb_wen,
  output logic [1:0][8:0]       cb_addr,
  output logic [1:0][63:0]      cb_din,
  input  wire logic [1:0][63:0] cb_dout,

  // Lookup from the linker
  input  wire logic             lookup_valid,
  input  wire logic [17:0]      lookup_codeword,
  input  wire logic             lookup_busy,
  output logic                  lookup_found,
  output logic [11:0]           lookup_column,

  // Loader commands from control
  input  wire logic             load_valid,
  input  wire logic [1:0]       load_op,
  input  wire logic [17:0]      load_codeword,
  input  wire logic [11:0]      load_column,
  input  wire logic             decode_enable,
  input  wire logic             mbist_active,
  output logic                  load_busy,
  output logic                  load_done,
  output logic [2:0]            load_result,
  output logic [7:0]            load_moves,
  output logic [11:0]           codebook_count,
  output logic                  codebook_empty,

  // Clear after reset and MBIST
  input  wire logic             clear_start,
  output logic                  clear_done
);

  logic [1:0]  loader_men;
  logic [1:0]  loader_wen;
  logic [63:0] loader_din;
  logic [17:0] loader_codeword;
  logic [17:0] access_codeword;
  logic [17:0] codeword_d1;
  logic [17:0] codeword_d2;
  logic [3:0]  slot_match;
  logic        duplicate;
  logic        lookup_clk;

  // Multiply by x modulo x^9 + x^4 + 1
  function automatic logic [8:0] xtime(input logic [8:0] value);
    xtime = {value[7:0], 1'b0} ^ (value[8] ? 9'h011 : 9'h000);
  endfunction

  // Give the macros to the loader while it is busy. Its clear walks the
  // codewords {9'd0, word}, which index the same word in both ways.
  assign access_codeword = load_busy ? loader_codeword : lookup_codeword;

  // Hash into both ways
  assign cb_addr[0] = access_codeword[8:0] ^ access_codeword[17:9];
  assign cb_addr[1] = access_codeword[8:0] ^ xtime(access_codeword[17:9]);

  // Drive the macro ports
  assign cb_men = loader_men | {2{lookup_valid}};
  assign cb_wen = loader_wen;
  assign cb_din[0] = loader_din;
  assign cb_din[1] = loader_din;

  // Clock the compare registers through each lookup, from the read to the
  // answer, and throughout a loader command
  porlock_clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (load_busy || lookup_busy),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // Delay the codeword to the read data
  always_ff @(posedge lookup_clk) begin
    codeword_d1 <= access_codeword;
    codeword_d2 <= codeword_d1;
  end

  // Compare the four slots
  assign slot_match[0] = cb_dout[0][31] && cb_dout[0][30:13] == codeword_d2;
  assign slot_match[1] = cb_dout[0][63] && cb_dout[0][62:45] == codeword_d2;
  assign slot_match[2] = cb_dout[1][31] && cb_dout[1][30:13] == codeword_d2;
  assign slot_match[3] = cb_dout[1][63] && cb_dout[1][62:45] == codeword_d2;
  assign duplicate = |slot_match;

  // Register the answer
  always_ff @(posedge lookup_clk) begin
    lookup_found <= duplicate;
    if (slot_match[0])
      lookup_column <= cb_dout[0][12:1];
    else if (slot_match[1])
      lookup_column <= cb_dout[0][44:33];
    else if (slot_match[2])
      lookup_column <= cb_dout[1][12:1];
    else if (slot_match[3])
      lookup_column <= cb_dout[1][44:33];
    else
      lookup_column <= 12'd0;
  end

  porlock_loader u_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_op         (load_op),
    .load_codeword   (load_codeword),
    .load_column     (load_column),
    .decode_enable   (decode_enable),
    .mbist_active    (mbist_active),
    .clear_start     (clear_start),
    .cb_dout         (cb_dout),
    .duplicate       (duplicate),
    .loader_men      (loader_men),
    .loader_wen      (loader_wen),
    .loader_din      (loader_din),
    .loader_codeword (loader_codeword),
    .load_busy       (load_busy),
    .load_done       (load_done),
    .load_result     (load_result),
    .load_moves      (load_moves),
    .codebook_count  (codebook_count),
    .codebook_empty  (codebook_empty),
    .clear_done      (clear_done)
  );

endmodule

`default_nettype wire
