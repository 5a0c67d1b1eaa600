// Macro clock gate check

module porlock_macro_gate_check (
  input wire logic clk,
  input wire logic rst_n,
  input wire logic gate_enable,
  input wire logic gate_test_enable,
  input wire logic macro_men,
  input wire logic macro_wen,
  input wire logic macro_bist_en
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE_EDGES = 2;
  localparam int REPORT_LIMIT = 5;

  longint edges = 0;
  longint checked_edges = 0;
  longint accesses = 0;
  longint opens = 0;
  longint violations = 0;
  longint reads = 0;
  longint reads_before_window = 0;
  longint reads_to_record = 0;
  longint edges_after_mbist = 0;
  int bist_runs = 0;
  int release_edges = 0;
  int fall_edges = 0;
  bit bist_before = 1'b0;
  bit bist_seen = 1'b0;
  realtime last_read_time = -1.0;
  longint pending[$];
  realtime pending_times[$];
  string scope = $sformatf("%m");

  task automatic report(realtime when, string what);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("%12.1f ns  GATE CHECK: %s open without an access (%s)", when, scope, what);
  endtask

  // Check each edge against the pins of the macro. The two idle clocks
  // before A_BIST_EN rises are only known once it rises, so an open edge
  // without an access waits two edges before it is reported.
  always @(posedge clk) begin
    bit open;
    bit access;
    bit bist_rise;
    bit exempt;

    edges++;
    open = gate_enable === 1'b1 || gate_test_enable === 1'b1 || $isunknown({gate_enable, gate_test_enable});
    access = macro_men === 1'b1 || macro_bist_en === 1'b1;
    bist_rise = macro_bist_en === 1'b1 && !bist_before;
    if (access) accesses++;
    if (open) opens++;

    // Count functional reads for the lookup figure
    if (macro_men === 1'b1 && macro_wen === 1'b0) begin
      reads++;
      last_read_time = $realtime;
    end

    // Follow reset, counting edges from its release
    if (rst_n !== 1'b1) release_edges = 0;
    else if (release_edges < IDLE_EDGES + 1) release_edges++;

    // Follow A_BIST_EN, allowing the idle clocks after each fall
    if (macro_bist_en !== 1'b1 && bist_before) begin
      fall_edges = IDLE_EDGES;
      bist_runs++;
      bist_seen = 1'b1;
      edges_after_mbist = 0;
    end
    exempt = rst_n !== 1'b1 || release_edges <= IDLE_EDGES || fall_edges > 0;
    if (fall_edges > 0 && macro_bist_en !== 1'b1) fall_edges--;
    bist_before = macro_bist_en === 1'b1;

    // Forgive the open edges just before A_BIST_EN rises
    if (bist_rise) begin
      pending.delete();
      pending_times.delete();
    end
    while (pending.size() > 0 && edges - pending[0] >= IDLE_EDGES) begin
      report(pending_times[0], "and A_BIST_EN did not rise within two edges");
      void'(pending.pop_front());
      void'(pending_times.pop_front());
    end

    if (!exempt) begin
      checked_edges++;
      if (bist_seen && macro_bist_en !== 1'b1) edges_after_mbist++;
      if ($isunknown({gate_enable, gate_test_enable})) report($realtime, "gate enable unknown");
      else if (open && !access) begin
        pending.push_back(edges);
        pending_times.push_back($realtime);
      end
    end
  end

  always @(porlock_gate_monitor.window_start_mark) begin
    reads_before_window = reads;
    if (last_read_time >= porlock_gate_monitor.window_from) reads_before_window--;
  end

  always @(porlock_gate_monitor.record_mark) begin
    reads_to_record = reads;
    if (last_read_time > porlock_gate_monitor.window_to) reads_to_record--;
  end

  // Report the open edges that the end of the run left unresolved
  final begin
    foreach (pending[index]) begin
      violations++;
      if (violations <= REPORT_LIMIT)
        $display("%12.1f ns  GATE CHECK: %s open without an access (the run ended)", pending_times[index], scope);
    end
    $display("MACRO %m edges %0d checked %0d accesses %0d opens %0d violations %0d mbist_runs %0d after_mbist %0d window_reads %0d",
             edges, checked_edges, accesses, opens, violations, bist_runs, edges_after_mbist,
             porlock_gate_monitor.window_started ? reads_to_record - reads_before_window : 0);
  end

endmodule
