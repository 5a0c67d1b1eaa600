// Status mirror between clock domains

`default_nettype none

module porlock_control_mirror #(
  parameter int unsigned WIDTH = 1
) (
  input  wire logic             scan_en,

  // Source side
  input  wire logic             source_clk,
  input  wire logic             source_rst_n,
  input  wire logic [WIDTH-1:0] source_data,

  // Target side
  input  wire logic             target_clk,
  input  wire logic             target_rst_n,
  input  wire logic             target_clear,
  output logic      [WIDTH-1:0] target_data,
  output logic                  target_update
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             take;
  logic             snapshot_clk;
  logic             copy_clk;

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

  porlock_clock_gate u_gate_snapshot (
    .clk         (source_clk),
    .enable      (!request && !acknowledge_seen),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk)
    held <= source_data;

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
    end else begin
      acknowledge   <= request_seen;
      target_update <= take;
    end
  end

  // Keep the copy through the target's own reset, after which the next
  // snapshot is taken again, and clear it while the source is in reset
  porlock_clock_gate u_gate_copy (
    .clk         (target_clk),
    .enable      (target_clear || take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (target_clear)
      target_data <= '0;
    else
      target_data <= held;
  end

endmodule

`default_nettype wire
