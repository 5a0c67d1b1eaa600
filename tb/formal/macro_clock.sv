// Macro clock gate proof

module macro_clock (
  input wire        clk,
  input wire        rst_n,
  input wire        test_mode,
  input wire        scan_en,
  input wire        access_block,
  input wire        start,
  input wire        decode_enable,
  input wire        loader_busy,
  input wire        clear_finished,
  input wire [11:0] fail_map,
  input wire [3:0]  men,
  input wire [3:0]  wen,
  input wire [8:0]  addr,
  input wire [63:0] din
);

  wire [2:0]  group_clock;
  wire [2:0]  group_enable;
  wire        bist_men;
  wire        bist_wen;
  wire [8:0]  bist_addr;
  wire        bist_data;
  wire        bist_fail_clear;
  wire        clear_request;
  wire        running;
  wire        done;
  wire        pass;
  wire        refused;
  wire [15:0] cycles;

  // Begin in reset, as the core does after rst_n
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb
    if (first)
      assume (!rst_n);

  porlock_mbist u_mbist (.*);

  // One wrapper of each size, on the group clock and enable of its MBIST group
  porlock_sram #(.WORDS(512), .BITS(32)) lb (
    .clk, .rst_n, .test_mode, .scan_en, .access_block,
    .men (men[0]), .wen (wen[0]), .addr (addr), .din (din[31:0]), .dout (),
    .bist_clock (group_clock[0]), .bist_enable (group_enable[0]), .bist_men, .bist_wen, .bist_addr,
    .bist_data, .bist_fail_clear, .bist_fail ()
  );

  porlock_sram #(.WORDS(256), .BITS(48)) drb (
    .clk, .rst_n, .test_mode, .scan_en, .access_block,
    .men (men[1]), .wen (wen[1]), .addr (addr[7:0]), .din (din[47:0]), .dout (),
    .bist_clock (group_clock[1]), .bist_enable (group_enable[1]), .bist_men, .bist_wen,
    .bist_addr (bist_addr[7:0]), .bist_data, .bist_fail_clear, .bist_fail ()
  );

  porlock_sram #(.WORDS(256), .BITS(32)) vb (
    .clk, .rst_n, .test_mode, .scan_en, .access_block,
    .men (men[2]), .wen (wen[2]), .addr (addr[7:0]), .din (din[31:0]), .dout (),
    .bist_clock (group_clock[1]), .bist_enable (group_enable[1]), .bist_men, .bist_wen,
    .bist_addr (bist_addr[7:0]), .bist_data, .bist_fail_clear, .bist_fail ()
  );

  porlock_sram #(.WORDS(512), .BITS(64)) cb (
    .clk, .rst_n, .test_mode, .scan_en, .access_block,
    .men (men[3]), .wen (wen[3]), .addr (addr), .din (din), .dout (),
    .bist_clock (group_clock[2]), .bist_enable (group_enable[2]), .bist_men, .bist_wen, .bist_addr,
    .bist_data, .bist_fail_clear, .bist_fail ()
  );

  // Find the edges on which the macro model reads or writes. A_REN is the
  // inverse of A_WEN on both ports, so an enabled port always accesses.
  wire [3:0] access = {
    cb.macro_bist_en ? cb.macro_bist_men : cb.macro_men,
    vb.macro_bist_en ? vb.macro_bist_men : vb.macro_men,
    drb.macro_bist_en ? drb.macro_bist_men : drb.macro_men,
    lb.macro_bist_en ? lb.macro_bist_men : lb.macro_men
  };

  wire [3:0] gate_open = {
    cb.u_macro_gate.enable || cb.u_macro_gate.test_enable,
    vb.u_macro_gate.enable || vb.u_macro_gate.test_enable,
    drb.u_macro_gate.enable || drb.u_macro_gate.test_enable,
    lb.u_macro_gate.enable || lb.u_macro_gate.test_enable
  };

  // Terms of the gate enable other than the idle clocks
  wire [3:0] open_without_idle = {
    cb.men || cb.collar_clock || cb.test_mode,
    vb.men || vb.collar_clock || vb.test_mode,
    drb.men || drb.collar_clock || drb.test_mode,
    lb.men || lb.collar_clock || lb.test_mode
  };

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      assert (!access[i] || gate_open[i]);
      assert (!access[i] || open_without_idle[i]);
    end
  end

  // Reach an MBIST access of lb. The later groups start 5,120 cycles on,
  // beyond the depth of the proof.
  always_comb
    cover (access[0] && lb.macro_bist_en);

endmodule
