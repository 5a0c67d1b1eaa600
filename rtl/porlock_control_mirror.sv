// Status mirror between clock domains

`default_nettype none

module porlock_control_mirror #(
  parameter int unsigned WIDTH = 1
) (
  // Source side
  input  wire logic             source_clk,
  input  wire logic             source_rst_n,
  input  wire logic [WIDTH-1:0] source_data,

  // Target side
  input  wire logic             target_clk,
  input  wire logic             target_rst_n,
  output logic      [WIDTH-1:0] target_data,
  output logic                  target_update
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             take;

  // Hold a snapshot until the target has copied it
  porlock_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n)
      request <= 1'b0;
    else if (request == acknowledge_seen)
      request <= !request;
  end

  always_ff @(posedge source_clk) begin
    if (!request && !acknowledge_seen)
      held <= source_data;
  end

  // Copy each snapshot once
  porlock_sync u_request_sync (
    .clk   (target_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen && !acknowledge;

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge   <= 1'b0;
      target_update <= 1'b0;
      target_data   <= '0;
    end else begin
      acknowledge   <= request_seen;
      target_update <= take;
      if (take)
        target_data <= held;
    end
  end

endmodule

`default_nettype wire
