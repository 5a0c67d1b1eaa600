// Scan shift through every chain

`timescale 1ns/1ps
`default_nettype none

`include "porlock_netlist_macros.svh"

module porlock_scan_shift_tb;

  localparam int  CHAINS          = 8;
  localparam int  MACROS          = 12;
  localparam real SHIFT_PERIOD_NS = 40.0;

  // Pattern sections, in bits from the start of each chain's stream
  localparam int ALTERNATING  = 64;
  localparam int WALK_SLOT    = 16;
  localparam int WALKING_ONE  = ALTERNATING;
  localparam int WALKING_ZERO = WALKING_ONE + CHAINS * WALK_SLOT;
  localparam int RANDOM       = WALKING_ZERO + CHAINS * WALK_SLOT;

  localparam string MACRO_NAMES [MACROS] = '{
    "lb0", "lb1", "lb2", "lb3", "drb0", "drb1", "drb2", "drb3", "cb0", "cb1", "vb0", "vb1"
  };

  logic              shift_clock = 1'b0;
  wire  [CHAINS-1:0] scan_out;

  logic              rst_n;
  logic              presetn;
  logic              trst_n;
  logic [7:0]        pix_tdata;
  logic              pix_tvalid;
  logic              pix_tuser;
  logic              pix_tlast;
  logic              dot_tready;
  logic [11:0]       apb_paddr;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [31:0]       apb_pwdata;
  logic              tap_tms;
  logic              tap_tdi;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;

  wire        pix_tready;
  wire [63:0] dot_tdata;
  wire        dot_tvalid;
  wire        dot_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        tap_tdo;
  wire        tap_tdo_en;

  // The tester drives the three clocks from one source, with the port resets
  // released, so every flop shifts.
  porlock dut (
    .clk         (shift_clock),
    .rst_n       (rst_n),
    .pclk        (shift_clock),
    .presetn     (presetn),
    .tck         (shift_clock),
    .trst_n      (trst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .dot_tdata   (dot_tdata),
    .dot_tvalid  (dot_tvalid),
    .dot_tlast   (dot_tlast),
    .dot_tready  (dot_tready),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  wire [MACROS-1:0] macro_men     = `PORLOCK_MACRO_PIN(A_MEN);
  wire [MACROS-1:0] macro_bist_en = `PORLOCK_MACRO_PIN(A_BIST_EN);

  always #(SHIFT_PERIOD_NS / 2.0) shift_clock = !shift_clock;

  int    chain_length [CHAINS];
  string chain_clocks [CHAINS];
  int    chain_latches [CHAINS];
  string chain_lockups [CHAINS];
  int    shift_count  [CHAINS];
  int    longest;
  int    longest_shift;
  int    pattern_bits;
  int    clocks;
  int    compared     [CHAINS];
  int    mismatches   [CHAINS];
  int    early_known  [CHAINS];
  int    first_known  [CHAINS];
  int    enable_clocks;
  int    enable_seen  [MACROS];

  // Give each chain its own walking bits and random seed, so that two chains
  // swapped at their ends show as errors even at equal lengths.
  logic pattern  [CHAINS][$];
  logic observed [CHAINS][$];

  function automatic void make_pattern(int chain, int bits);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ (16'(chain + 1) * 16'h1357);
    for (int position = 0; position < bits; position++) begin
      if (position < WALKING_ONE) begin
        pattern[chain].push_back(logic'((position + chain) % 2));
      end else if (position < WALKING_ZERO) begin
        pattern[chain].push_back(position == WALKING_ONE + chain * WALK_SLOT + WALK_SLOT / 2);
      end else if (position < RANDOM) begin
        pattern[chain].push_back(position != WALKING_ZERO + chain * WALK_SLOT + WALK_SLOT / 2);
      end else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain].push_back(lfsr[0]);
      end
    end
  endfunction

  // Find the chain pattern and shift count that a failing scan_out shows
  function automatic void diagnose(int chain);
    int seen;
    int agreeing;
    int clock;
    for (int count = shift_count[chain] - 32; count <= shift_count[chain] + 32; count++) begin
      for (int source = 0; source < CHAINS; source++) begin
        if (count < 0)
          continue;
        seen     = 0;
        agreeing = 0;
        for (int position = 0; position < pattern_bits; position++) begin
          clock = position + count;
          if (clock < observed[chain].size()) begin
            seen++;
            if (observed[chain][clock] === pattern[source][position])
              agreeing++;
          end
        end
        if (seen > pattern_bits / 2 && agreeing == seen) begin
          $display("%10.1f ns  chain %0d: scan_out[%0d] shows the pattern of scan_in[%0d] after %0d clocks", $realtime,
                   chain, chain, source, count);
          return;
        end
      end
    end
    $display("%10.1f ns  chain %0d: scan_out[%0d] shows no scan_in pattern within 32 clocks of %0d", $realtime, chain,
             chain, shift_count[chain]);
  endfunction

  function automatic string section_name(int position);
    if (position < WALKING_ONE)
      return "alternating";
    if (position < WALKING_ZERO)
      return "walking one";
    if (position < RANDOM)
      return "walking zero";
    return "random";
  endfunction

  `include "porlock_shift_count.svh"

  // Count the shift clocks of a chain, or stop on a header that cannot be read
  function automatic int count_shift_clocks(int chain, int length, string clocks_text, int latches,
                                           string lockups_text);
    string problem;
    int    count;
    count = chain_shift_count(length, clocks_text, latches, lockups_text, problem);
    if (count < 0)
      $error("scan shift: chain %0d: %s", chain, problem);
    return count;
  endfunction

  // Apply the shift values of every input
  function automatic void force_inputs(logic [CHAINS-1:0] bits);
    rst_n       = 1'b1;
    presetn     = 1'b1;
    trst_n      = 1'b1;
    pix_tdata   = 8'd0;
    pix_tvalid  = 1'b0;
    pix_tuser   = 1'b0;
    pix_tlast   = 1'b0;
    dot_tready  = 1'b0;
    apb_paddr   = 12'd0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = 32'd0;
    tap_tms     = 1'b1;
    tap_tdi     = 1'b0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = bits;
  endfunction

  // Check the macro enables at every shift clock
  always @(posedge shift_clock) begin
    enable_clocks++;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_men[macro] !== 1'b0 || macro_bist_en[macro] !== 1'b0) begin
        if (enable_seen[macro] < 3)
          $display("%10.1f ns  %s: A_MEN %b, A_BIST_EN %b while shifting", $realtime, MACRO_NAMES[macro],
                   macro_men[macro], macro_bist_en[macro]);
        enable_seen[macro]++;
      end
    end
  end

  initial begin
    int count;
    string chain_list;
    int errors;
    int enabled_macros;
    int position;
    logic expected;
    logic [CHAINS-1:0] bits;

    // Read the lengths and clocks of the chain list
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $error("scan shift: +chains=%0d expected from the chain list", CHAINS);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    if (!$value$plusargs("chain_list=%s", chain_list) || !read_chain_list(chain_list, chain_clocks, chain_latches,
                                                                          chain_lockups)) begin
      $error("scan shift: no chain list to read the clocks from (+chain_list)");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    longest       = 0;
    longest_shift = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1) begin
        $error("scan shift: no +chain_length%0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (chain_clocks[chain] == "") begin
        $error("scan shift: no clocks for chain %0d in %s", chain, chain_list);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      shift_count[chain] = count_shift_clocks(chain, chain_length[chain], chain_clocks[chain], chain_latches[chain],
                                              chain_lockups[chain]);
      if (shift_count[chain] < 0) begin
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      longest       = chain_length[chain] > longest ? chain_length[chain] : longest;
      longest_shift = shift_count[chain] > longest_shift ? shift_count[chain] : longest_shift;
    end
    pattern_bits = RANDOM + longest;
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain, pattern_bits);

    // Hold the other inputs from the start, and leave scan_in unknown until
    // the first bit, so that no chain can fill early from a known value
    force_inputs('x);

    $display("%10.1f ns  scan shift at %0.1f ns, test_mode 1, scan_en 1, clk, pclk and tck from one source", $realtime,
             SHIFT_PERIOD_NS);
    $display("%10.1f ns  inputs forced %0.1f ns after each rising edge, scan_out strobed %0.1f ns after it", $realtime,
             SHIFT_PERIOD_NS / 8.0, SHIFT_PERIOD_NS * 7.0 / 8.0);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%10.1f ns  chain %0d: %0d flops, clocks %s, lockups %s, %0d shift clocks expected", $realtime, chain,
               chain_length[chain], chain_clocks[chain],
               chain_lockups[chain] != "" ? chain_lockups[chain] : $sformatf("%0d counted", chain_latches[chain]),
               shift_count[chain]);
    $display("%10.1f ns  shifting %0d pattern bits into every chain (%0d alternating, %0d walking one, %0d walking zero, %0d random)",
             $realtime, pattern_bits, WALKING_ONE, WALKING_ZERO - WALKING_ONE, RANDOM - WALKING_ZERO, longest);

    foreach (first_known[chain])
      first_known[chain] = -1;

    // Force bit k at 1/8 of the period after rising edge k and strobe
    // scan_out at 7/8. A chain of S shift clocks shows bit k - S.
    for (clocks = 0; clocks < longest_shift + pattern_bits; clocks++) begin
      @(posedge shift_clock);
      #(SHIFT_PERIOD_NS / 8.0);
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = clocks < pattern_bits ? pattern[chain][clocks] : 1'b0;
      force_inputs(bits);
      #(SHIFT_PERIOD_NS * 3.0 / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        position = clocks - shift_count[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = clocks;
          $display("%10.1f ns  chain %0d: first known bit after %0d clocks", $realtime, chain, clocks);
        end
        if (position < 0) begin
          if (!$isunknown(scan_out[chain]))
            early_known[chain]++;
        end else if (position < pattern_bits) begin
          expected = pattern[chain][position];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5)
              $display("%10.1f ns  chain %0d: bit %0d (%s) reads %b, expected %b", $realtime, chain, position,
                       section_name(position), scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      if ((clocks + 1) % 500 == 0)
        $display("%10.1f ns  %0d shift clocks", $realtime, clocks + 1);
    end

    // Report each chain and each macro
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%10.1f ns  chain %0d: %0d flops, %0d shift clocks, %0d bits compared, %0d mismatches, %0d known bits before the chain filled",
               $realtime, chain, chain_length[chain], shift_count[chain], compared[chain], mismatches[chain],
               early_known[chain]);
      if (mismatches[chain] != 0 || early_known[chain] != 0 || compared[chain] != pattern_bits) begin
        diagnose(chain);
        errors++;
      end
    end
    enabled_macros = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (enable_seen[macro] != 0) begin
        $display("%10.1f ns  %s: enabled on %0d of %0d clocks", $realtime, MACRO_NAMES[macro], enable_seen[macro],
                 enable_clocks);
        enabled_macros++;
      end
    end
    if (enabled_macros == 0)
      $display("%10.1f ns  %0d macros: A_MEN and A_BIST_EN low on all %0d clocks", $realtime, MACROS, enable_clocks);
    errors += enabled_macros;

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift clocks", CHAINS, clocks);
    end else begin
      $error("scan shift: %0d chains or macros failed", errors);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule

`default_nettype wire
