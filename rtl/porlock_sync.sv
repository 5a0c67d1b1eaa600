// Two-flop synchronizer

`default_nettype none

module porlock_sync #(
  parameter int unsigned      WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  wire logic             clk,
  input  wire logic             rst_n,
  input  wire logic [WIDTH-1:0] d,
  output logic      [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // Tie rst_n high where the flops need no reset. Handshake levels then keep
  // sampling while their own domain is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule

`default_nettype wire
