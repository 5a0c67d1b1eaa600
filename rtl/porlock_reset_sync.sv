// Reset synchronizer

`default_nettype none

module porlock_reset_sync (
  input  wire logic clk,
  input  wire logic rst_n,
  input  wire logic test_mode,
  output logic      rst_sync_n
);

  logic released;

  // Assert at once and release on the second clock edge
  porlock_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_sync_n = test_mode ? rst_n : released;

endmodule

`default_nettype wire
