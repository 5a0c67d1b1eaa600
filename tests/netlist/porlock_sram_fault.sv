// SRAM core with a stuck bit

`timescale 1ns/1ps
`default_nettype none

// This module takes the name of the kit's behavioural SRAM core, so every
// macro model uses it. The kit's core runs inside it under a new name, from a
// copy that the runner makes outside the repository. The instance whose path
// holds the macro named by +stuck_macro reads bit +stuck_bit stuck at
// +stuck_value on every read, at both ports. The instance named by
// +address_macro has bit +address_bit of A_ADDR stuck at +address_value once
// the testbench sets armed. The BIST address is left intact there, because
// MBIST cannot reach that fault.
module SRAM_1P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 24,
  parameter P_ADDR_WIDTH = 14
) (
  input  wire [P_ADDR_WIDTH-1:0] A_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BM,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire                    A_CLK,
  input  wire                    A_DLY,
  output wire [P_DATA_WIDTH-1:0] A_DOUT,
  input  wire                    A_BIST_EN,
  input  wire [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  wire [P_DATA_WIDTH-1:0] A_BIST_BM,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire                    A_BIST_CLK
);

  wire  [P_DATA_WIDTH-1:0] kit_dout;
  logic [P_DATA_WIDTH-1:0] stuck_mask    = '0;
  logic [P_DATA_WIDTH-1:0] stuck_value   = '0;
  logic                    armed         = 1'b0;
  logic [P_ADDR_WIDTH-1:0] address_mask  = '0;
  logic [P_ADDR_WIDTH-1:0] address_value = '0;
  wire  [P_ADDR_WIDTH-1:0] kit_addr;

  SRAM_1P_behavioral_bm_bist_kit #(
    .P_DATA_WIDTH (P_DATA_WIDTH),
    .P_ADDR_WIDTH (P_ADDR_WIDTH)
  ) u_kit (
    .A_ADDR      (kit_addr),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (kit_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // Match the macro name as a whole part of the instance path
  function automatic bit names_macro(input string path, input string macro);
    string part;
    part = {".", macro, ".g_"};
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string macro;
    int    bit_index;
    int    value;
    bit_index = 0;
    value     = 0;
    if ($value$plusargs("stuck_macro=%s", macro) && names_macro($sformatf("%m"), macro)) begin
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", value));
      if (bit_index < 0 || bit_index >= P_DATA_WIDTH)
        $error("%m: +stuck_bit=%0d outside the %0d-bit word", bit_index, P_DATA_WIDTH);
      stuck_mask[bit_index]  = 1'b1;
      stuck_value[bit_index] = value != 0;
      $display("%10.1f ns  fault: %m reads bit %0d stuck at %0d", $realtime, bit_index, value != 0);
    end
    if ($value$plusargs("address_macro=%s", macro) && names_macro($sformatf("%m"), macro)) begin
      void'($value$plusargs("address_bit=%d", bit_index));
      void'($value$plusargs("address_value=%d", value));
      if (bit_index < 0 || bit_index >= P_ADDR_WIDTH)
        $error("%m: +address_bit=%0d outside the %0d-bit address", bit_index, P_ADDR_WIDTH);
      address_mask[bit_index]  = 1'b1;
      address_value[bit_index] = value != 0;
      $display("%10.1f ns  fault: %m has address bit %0d stuck at %0d once armed", $realtime, bit_index,
               value != 0);
    end
  end

  assign A_DOUT   = (kit_dout & ~stuck_mask) | (stuck_value & stuck_mask);
  assign kit_addr = armed ? (A_ADDR & ~address_mask) | (address_value & address_mask) : A_ADDR;

endmodule

`default_nettype wire
