// Clock gate open counter

module porlock_gate_counter (
  input wire logic clk,
  input wire logic enable,
  input wire logic test_enable,
  input wire logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  longint opens = 0;
  longint unknown_opens = 0;
  longint window_unknown_opens = 0;
  longint gated_edges = 0;
  longint opens_before_window = 0;
  longint opens_to_record = 0;
  realtime last_open_time = -1.0;

  // Count the edges at which the latch holds GATE or SCE. The inputs are
  // read before this edge's updates, which is the value the latch closed on.
  always @(posedge clk) begin
    if (enable === 1'b1 || test_enable === 1'b1) begin
      opens++;
      last_open_time = $realtime;
    end else if (enable !== 1'b0 || test_enable !== 1'b0) begin
      unknown_opens++;
      if (porlock_gate_monitor.window_started) window_unknown_opens++;
    end
  end

  // Count the pulses on GCLK as well, to compare with the latch count
  always @(posedge gated_clk) gated_edges++;

  // Mark the window. The monitor signals each mark a fraction of a
  // nanosecond after the clk edge that set it, by which time an edge of
  // another clock may already have been counted beyond the mark.
  always @(porlock_gate_monitor.window_start_mark) begin
    opens_before_window = opens;
    if (last_open_time >= porlock_gate_monitor.window_from) opens_before_window--;
  end

  always @(porlock_gate_monitor.record_mark) begin
    opens_to_record = opens;
    if (last_open_time > porlock_gate_monitor.window_to) opens_to_record--;
  end

  final begin
    $display("GATE %m run %0d window %0d gclk %0d unknown %0d window_unknown %0d",
             opens, porlock_gate_monitor.window_started ? opens_to_record - opens_before_window : 0,
             gated_edges, unknown_opens, window_unknown_opens);
  end

endmodule
