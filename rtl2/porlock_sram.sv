// SRAM wrapper and MBIST collar

`default_nettype none

module porlock_sram #(
  parameter int unsigned WORDS     = 512,
  parameter int unsigned BITS      = 32,
  parameter int unsigned ADDR_BITS = $clog2(WORDS)
) (
  input  wire logic                 clk,
  input  wire logic                 rst_n,
  input  wire logic                 test_mode,
  input  wire logic                 scan_en,
  input  wire logic                 access_block,

  // Functional port
  input  wire logic                 men,
  input  wire logic                 wen,
  input  wire logic [ADDR_BITS-1:0] addr,
  input  wire logic [BITS-1:0]      din,
  output logic      [BITS-1:0]      dout,

  // MBIST broadcast
  input  wire logic                 bist_clock,
  input  wire logic                 bist_enable,
  input  wire logic                 bist_men,
  input  wire logic                 bist_wen,
  input  wire logic [ADDR_BITS-1:0] bist_addr,
  input  wire logic                 bist_data,
  input  wire logic                 bist_fail_clear,
  output logic                      bist_fail
);

  logic                 collar_clock;
  logic                 collar_enable;
  logic                 collar_men;
  logic                 collar_wen;
  logic [ADDR_BITS-1:0] collar_addr;
  logic                 collar_data;
  logic                 collar_fail_clear;
  logic [1:0]           idle_clocks;
  logic                 read_issued;
  logic                 check_d1;
  logic                 check_d2;
  logic                 expect_d1;
  logic                 expect_d2;

  logic                 collar_clk;
  logic                 macro_clk;
  logic                 data_clk;
  logic                 macro_men;
  logic                 macro_bist_en;
  logic                 macro_bist_men;
  logic [BITS-1:0]      macro_dout;

  // Clock the collar while its group runs MBIST, for the fail clear at the
  // start and in reset. The clock request and idle clocks stay on clk, so that
  // they close the macro gate after reset and after MBIST whatever the collar
  // holds. The gate is open in reset because a two-state simulation that
  // starts with rst_n low gives the collar's flops no falling edge, and they
  // take the reset only on a clock edge.
  porlock_clock_gate u_gate_collar (
    .clk         (clk),
    .enable      (!rst_n || bist_clock || collar_clock || bist_fail_clear || collar_fail_clear),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // Register the broadcast beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      collar_clock <= 1'b0;
    else
      collar_clock <= bist_clock;
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_enable     <= 1'b0;
      collar_men        <= 1'b0;
      collar_fail_clear <= 1'b0;
    end else begin
      collar_enable     <= bist_enable;
      collar_men        <= bist_men && bist_enable;
      collar_fail_clear <= bist_fail_clear;
    end
  end

  always_ff @(posedge collar_clk) begin
    collar_wen  <= bist_wen;
    collar_addr <= bist_addr;
    collar_data <= bist_data;
  end

  // Keep the clock running in reset and for two edges after it, so that a
  // reset in mid-MBIST still gives the macro idle clocks after A_BIST_EN falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_clocks <= 2'b11;
    else
      idle_clocks <= {idle_clocks[0], 1'b0};
  end

  // Gate the macro clock
  porlock_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (men || collar_clock || idle_clocks[1]),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // Block accesses while shifting and in reset, and the BIST port in test mode
  assign macro_men      = men && !scan_en && !access_block;
  assign macro_bist_en  = collar_enable && !test_mode;
  assign macro_bist_men = collar_men && !access_block;

  if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (macro_clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (!wen),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (collar_wen),
      .A_BIST_REN  (!collar_wen),
      .A_BIST_ADDR (collar_addr),
      .A_BIST_DIN  ({BITS{collar_data}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (macro_clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (!wen),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (collar_wen),
      .A_BIST_REN  (!collar_wen),
      .A_BIST_ADDR (collar_addr),
      .A_BIST_DIN  ({BITS{collar_data}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (macro_clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (!wen),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (collar_wen),
      .A_BIST_REN  (!collar_wen),
      .A_BIST_ADDR (collar_addr),
      .A_BIST_DIN  ({BITS{collar_data}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (macro_clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (!wen),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clk),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (collar_wen),
      .A_BIST_REN  (!collar_wen),
      .A_BIST_ADDR (collar_addr),
      .A_BIST_DIN  ({BITS{collar_data}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Register the read data at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= (men && !wen) || (collar_men && !collar_wen);
  end

  porlock_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    dout <= macro_dout;

  // Compare each MBIST read two cycles after it reaches the pins
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d1 <= 1'b0;
      check_d2 <= 1'b0;
    end else begin
      check_d1 <= collar_men && !collar_wen;
      check_d2 <= check_d1;
    end
  end

  always_ff @(posedge collar_clk) begin
    expect_d1 <= collar_data;
    expect_d2 <= expect_d1;
  end

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (collar_fail_clear)
      bist_fail <= 1'b0;
    else if (check_d2 && dout != {BITS{expect_d2}})
      bist_fail <= 1'b1;
  end

endmodule

`default_nettype wire
