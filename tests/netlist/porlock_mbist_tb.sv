// MBIST from the TAP

`timescale 1ns/1ps
`default_nettype none

module porlock_mbist_tb;

  parameter  real CLK_PERIOD_NS  = 8.51;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS  = 50.0;
  localparam real TCK_DELAY_NS   = 6.1;
  localparam int  MBIST_LIMIT    = 40000;
  localparam int  MACROS         = 12;

  localparam string MACRO_NAMES [MACROS] = '{
    "lb0", "lb1", "lb2", "lb3", "drb0", "drb1", "drb2", "drb3", "cb0", "cb1", "vb0", "vb1"
  };

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;
  logic trst_n  = 1'b1;

  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire  tap_tdo;
  wire  tap_tdo_en;

  wire        pix_tready;
  wire [63:0] dot_tdata;
  wire        dot_tvalid;
  wire        dot_tlast;
  wire [7:0]  scan_out;

  porlock dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .pix_tdata   (8'd0),
    .pix_tvalid  (1'b0),
    .pix_tuser   (1'b0),
    .pix_tlast   (1'b0),
    .pix_tready  (pix_tready),
    .dot_tdata   (dot_tdata),
    .dot_tvalid  (dot_tvalid),
    .dot_tlast   (dot_tlast),
    .dot_tready  (1'b1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  `include "porlock_netlist_host.svh"

  // Start the clocks at odd offsets so that no two share an edge
  initial begin
    #1.3;
    forever #(CLK_PERIOD_NS / 2.0) clk = !clk;
  end

  initial begin
    #3.7;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;
  end

  initial begin
    #(TCK_DELAY_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = !tck;
  end

  // Count rising tck edges from the clock's phase. A counter in an always
  // block would race the TAP tasks, which start and end on tck edges.
  function automatic int tck_rises_by(input realtime moment);
    return int'($floor((moment - TCK_DELAY_NS - TCK_PERIOD_NS / 2.0) / TCK_PERIOD_NS + 1.0e-6)) + 1;
  endfunction

  // Find the falling edge on which the next TAP step starts
  function automatic realtime tck_fall_after(input realtime moment);
    return TCK_DELAY_NS + TCK_PERIOD_NS * ($floor((moment - TCK_DELAY_NS) / TCK_PERIOD_NS + 1.0e-6) + 1.0);
  endfunction

  // Count the TAP steps taken since a moment. Idle edges before the first
  // step are left out.
  function automatic int tap_steps_since(input realtime moment);
    return tck_rises_by($realtime) - tck_rises_by(tck_fall_after(moment));
  endfunction

  int clk_cycles;
  always @(posedge clk)
    clk_cycles++;

  int errors;

  task automatic fail(input string message);
    $display("%10.1f ns  ERROR %s", $realtime, message);
    errors++;
  endtask

  function automatic string map_names(input logic [MACROS-1:0] map);
    string names = "";
    for (int macro = 0; macro < MACROS; macro++)
      if (map[macro] !== 1'b0)
        names = {names, names == "" ? "" : " ", MACRO_NAMES[macro], map[macro] === 1'b1 ? "" : "(x)"};
    return names == "" ? "none" : names;
  endfunction

  initial begin
    logic [31:0]       data;
    logic              error;
    logic [31:0]       status;
    logic [MACROS-1:0] expected_map;
    string             expected_name;
    int                polls;
    int                start_cycle;
    realtime           step_start;
    realtime           start_edge;
    int                poll_edges;
    int                running_edges;
    int                done_edges;

    // Read the expected failing macro of a fault run
    expected_map = '0;
    if ($value$plusargs("expect_fail=%s", expected_name)) begin
      for (int macro = 0; macro < MACROS; macro++)
        if (MACRO_NAMES[macro] == expected_name)
          expected_map[macro] = 1'b1;
      if (expected_map == '0) begin
        $error("mbist: +expect_fail=%s names no macro", expected_name);
        $display("MBIST FAIL");
        $finish;
      end
    end
    $display("%10.1f ns  MBIST on the netlist with clk at %0.3f ns, expecting %s", $realtime, CLK_PERIOD_NS,
             expected_map == '0 ? "a pass with an empty fail map" : $sformatf("a fail of %s alone", expected_name));

    // Reset all three domains
    $display("%10.1f ns  resets asserted", $realtime);
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    $display("%10.1f ns  resets released", $realtime);

    // Read IDCODE, which Test-Logic-Reset selects
    step_start = $realtime;
    tap_reset();
    $display("%10.1f ns  TAP reset to Run-Test/Idle in %0d TCK", $realtime, tap_steps_since(step_start));
    step_start = $realtime;
    tap_data(32, '0, data);
    $display("%10.1f ns  IDCODE reads %h, DR scan of 32 bits in %0d TCK", $realtime, data, tap_steps_since(step_start));
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", data, IDCODE_VALUE));

    // Wait for the clear after reset, with decoding disabled
    polls = 0;
    do begin
      apb_read(REG_STATUS, data, error);
      polls++;
    end while (data[6] !== 1'b1 && polls < 200);
    $display("%10.1f ns  STATUS %h after %0d reads: decoding %s, clk domain %s", $realtime, data, polls,
             data[0] ? "enabled" : "disabled", data[6] ? "ready" : "not ready");
    if (data[6] !== 1'b1 || data[0] !== 1'b0 || data[5] !== 1'b0)
      fail($sformatf("STATUS %h before MBIST, expected ready, decoding disabled, MBIST idle", data));

    // Start MBIST
    step_start = $realtime;
    tap_instruction(TAP_MBIST_START);
    $display("%10.1f ns  IR scan of MBIST_START in %0d TCK", $realtime, tap_steps_since(step_start));
    step_start = $realtime;
    tap_data(1, 32'd1, data);
    start_cycle = clk_cycles;
    start_edge  = $realtime;
    $display("%10.1f ns  MBIST_START updated with 1, DR scan of 1 bit in %0d TCK", $realtime, tap_steps_since(step_start));

    // Poll MBIST_STATUS until done
    step_start = $realtime;
    tap_instruction(TAP_MBIST_STATUS);
    $display("%10.1f ns  IR scan of MBIST_STATUS in %0d TCK", $realtime, tap_steps_since(step_start));
    polls = 0;
    running_edges = 0;
    done_edges = 0;
    do begin
      step_start = $realtime;

      // Capture-DR takes the status on the third rising edge of the scan
      tap_data(32, '0, status);
      poll_edges = tap_steps_since(step_start);
      if (status[31] === 1'b1)
        done_edges = tck_rises_by(tck_fall_after(step_start)) + 3 - tck_rises_by(start_edge);
      else
        running_edges = tck_rises_by(tck_fall_after(step_start)) + 3 - tck_rises_by(start_edge);
      polls++;
      if (polls % 10 == 1)
        $display("%10.1f ns  MBIST_STATUS %h: running %b, %0d cycles", $realtime, status, status[28], status[15:0]);
    end while (status[31] !== 1'b1 && clk_cycles - start_cycle < 2 * MBIST_LIMIT);
    $display("%10.1f ns  MBIST_STATUS %h after %0d polls, about %0d clk cycles after the start", $realtime, status,
             polls, clk_cycles - start_cycle);
    $display("%10.1f ns  each poll a DR scan of 32 bits in %0d TCK, %0d TCK from the MBIST_START update in all",
             $realtime, poll_edges, tck_rises_by($realtime) - tck_rises_by(start_edge));
    $display("%10.1f ns  status captured %0d TCK after the MBIST_START update with the run unfinished, %0d TCK after it with done set",
             $realtime, running_edges, done_edges);

    // Check the result
    $display("%10.1f ns  done %b, pass %b, refused %b, running %b, fail map %03h (%s), %0d cycles", $realtime,
             status[31], status[30], status[29], status[28], status[27:16], map_names(status[27:16]), status[15:0]);
    if (status[31] !== 1'b1)
      fail("MBIST not done");
    if (status[29] !== 1'b0)
      fail("MBIST refused");
    if (status[28] !== 1'b0)
      fail("MBIST still running when done");
    if (status[27:16] !== expected_map)
      fail($sformatf("fail map %s, expected %s", map_names(status[27:16]), map_names(expected_map)));
    if (status[30] !== (expected_map == '0))
      fail($sformatf("pass %b, expected %b", status[30], expected_map == '0));
    if ($isunknown(status[15:0]) || status[15:0] >= MBIST_LIMIT)
      fail($sformatf("%0d cycles, limit %0d", status[15:0], MBIST_LIMIT));

    if (errors == 0) begin
      $display("MBIST PASS: fail map %03h (%s)%s, %0d cycles", status[27:16], map_names(status[27:16]),
               expected_map == '0 ? "" : " as expected", status[15:0]);
    end else begin
      $error("mbist: %0d errors", errors);
      $display("MBIST FAIL");
    end
    $finish;
  end

endmodule

`default_nettype wire
