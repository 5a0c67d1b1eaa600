// Control outputs after reset from an unknown state

`timescale 1ns/1ps
`default_nettype none

module porlock_xprop_tb;

  parameter  real CLK_PERIOD_NS  = 8.51;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS  = 50.0;
  localparam int  CLEAR_CYCLES   = 512;
  localparam int  OUTPUTS        = 6;

  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "pix_tready", "dot_tvalid", "dot_tlast", "apb_pready", "apb_pslverr", "tap_tdo_en"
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
    #6.1;
    forever #(TCK_PERIOD_NS / 2.0) tck = !tck;
  end

  // Each output is judged at the rising edges of its own clock once its
  // domain has been released from reset.
  logic [OUTPUTS-1:0] released = '0;
  int                 samples   [OUTPUTS];
  int                 unknowns  [OUTPUTS];
  realtime            known_at  [OUTPUTS];
  int                 errors;

  task automatic sample(input int index, input logic value);
    if (!$isunknown(value) && known_at[index] < 0.0)
      known_at[index] = $realtime;
    if (!released[index])
      return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknowns[index] < 3)
        $display("%10.1f ns  ERROR %s is %b after reset", $realtime, OUTPUT_NAMES[index], value);
      unknowns[index]++;
    end
  endtask

  always @(posedge clk) begin
    sample(0, pix_tready);
    sample(1, dot_tvalid);
    sample(2, dot_tlast);
  end

  always @(posedge pclk) begin
    sample(3, apb_pready);
    sample(4, apb_pslverr);
  end

  always @(posedge tck)
    sample(5, tap_tdo_en);

  task automatic fail(input string message);
    $display("%10.1f ns  ERROR %s", $realtime, message);
    errors++;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          cycles;

    foreach (known_at[index])
      known_at[index] = -1.0;

    // Run from the unknown state with the resets released
    $display("%10.1f ns  four-state start with clk at %0.3f ns, every register and memory unknown", $realtime, CLK_PERIOD_NS);
    repeat (20)
      @(negedge clk);
    $display("%10.1f ns  before reset: pix_tready %b, dot_tvalid %b, dot_tlast %b, apb_pready %b, apb_pslverr %b, tap_tdo_en %b",
             $realtime, pix_tready, dot_tvalid, dot_tlast, apb_pready, apb_pslverr, tap_tdo_en);

    // Assert the three resets together and release each in its own domain
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    $display("%10.1f ns  rst_n, presetn and trst_n asserted", $realtime);
    fork
      begin
        repeat (16)
          @(negedge clk);
        rst_n = 1'b1;
        released[2:0] = '1;
        $display("%10.1f ns  rst_n released after 16 clk cycles", $realtime);
      end
      begin
        repeat (4)
          @(negedge pclk);
        presetn = 1'b1;
        released[4:3] = '1;
        $display("%10.1f ns  presetn released after 4 pclk cycles", $realtime);
      end
      begin
        repeat (2)
          @(negedge tck);
        trst_n = 1'b1;
        released[5] = 1'b1;
        $display("%10.1f ns  trst_n released after 2 tck cycles", $realtime);
      end
    join

    // Wait out the clear of the macros
    cycles = 0;
    while (pix_tready !== 1'b1 && cycles < 4 * CLEAR_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    $display("%10.1f ns  pix_tready %b after %0d clk cycles", $realtime, pix_tready, cycles);
    if (pix_tready !== 1'b1)
      fail("the clear after rst_n did not finish");

    // Drive each control output through some values
    apb_read(REG_ID, data, error);
    $display("%10.1f ns  ID reads %h, apb_pslverr %b", $realtime, data, error);
    if (error !== 1'b0)
      fail("apb_pslverr on a read of ID");
    apb_read(12'hFFC, data, error);
    $display("%10.1f ns  unlisted offset reads with apb_pslverr %b", $realtime, error);
    if (error !== 1'b1)
      fail("no apb_pslverr on an unlisted offset");
    tap_reset();
    tap_data(32, '0, data);
    $display("%10.1f ns  IDCODE reads %h", $realtime, data);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", data, IDCODE_VALUE));
    repeat (100)
      @(posedge clk);

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (known_at[index] < 0.0)
        $display("%10.1f ns  %s never known, %0d samples after reset, %0d unknown", $realtime, OUTPUT_NAMES[index],
                 samples[index], unknowns[index]);
      else
        $display("%10.1f ns  %s known from %0.1f ns, %0d samples after reset, %0d unknown", $realtime,
                 OUTPUT_NAMES[index], known_at[index], samples[index], unknowns[index]);
      if (unknowns[index] != 0 || samples[index] == 0)
        errors++;
    end

    if (errors == 0) begin
      $display("XPROP PASS: %0d control outputs known at every edge after reset", OUTPUTS);
    end else begin
      $error("xprop: %0d errors", errors);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule

`default_nettype wire
