// Clock gate

`default_nettype none

module porlock_clock_gate (
  input  wire logic clk,
  input  wire logic enable,
  input  wire logic test_enable,
  output logic      gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule

`default_nettype wire
