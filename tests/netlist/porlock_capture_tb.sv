// Capture patterns through the functional macro ports

`timescale 1ns/1ps
`default_nettype none

`include "porlock_netlist_macros.svh"

// The fault run wraps the kit's SRAM core, which moves its memory one level down
`ifdef PORLOCK_ADDRESS_FAULT
  `define CAPTURE_CORE i_SRAM_1P_behavioral_bm_bist.u_kit
`else
  `define CAPTURE_CORE i_SRAM_1P_behavioral_bm_bist
`endif

// Make one macro's words and read register unknown
`define CAPTURE_FORGET(path, words) \
  begin \
    for (int address = 0; address < words; address++) \
      dut.path.`CAPTURE_CORE.memory[address] = 'x; \
    dut.path.`CAPTURE_CORE.dr_r = 'x; \
  end

module porlock_capture_tb;

  localparam real SHIFT_PERIOD_NS   = 40.0;
  localparam real CAPTURE_PERIOD_NS = 20.0;
  localparam real FORCE_FRACTION    = 0.125;
  localparam real STROBE_FRACTION   = 0.875;
  localparam int  MACROS            = 12;
  localparam int  REPORT_LIMIT      = 5;

  localparam string MACRO_NAMES [MACROS] = '{
    "lb0", "lb1", "lb2", "lb3", "drb0", "drb1", "drb2", "drb3", "cb0", "cb1", "vb0", "vb1"
  };
  localparam int ADDRESS_BITS [MACROS] = '{9, 9, 9, 9, 8, 8, 8, 8, 9, 9, 8, 8};
  localparam int DATA_BITS    [MACROS] = '{32, 32, 32, 32, 48, 48, 48, 48, 64, 64, 32, 32};

  // One tester source drives all three clocks in phase
  logic test_clock = 1'b0;
  wire  clk        = test_clock;
  wire  pclk       = test_clock;
  wire  tck        = test_clock;

  logic test_mode = 1'b1;
  logic scan_en   = 1'b1;

  logic [7:0]  pix_tdata   = '0;
  logic        pix_tvalid  = 1'b0;
  logic        pix_tuser   = 1'b0;
  logic        pix_tlast   = 1'b0;
  logic        dot_tready  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  logic        tap_tms     = 1'b0;
  logic        tap_tdi     = 1'b0;

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        tap_tdo;
  wire        tap_tdo_en;
  wire        pix_tready;
  wire [63:0] dot_tdata;
  wire        dot_tvalid;
  wire        dot_tlast;

  // The port resets stay high, because in test mode they reach the flops directly
  porlock dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .tck         (tck),
    .trst_n      (1'b1),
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

  `include "porlock_capture_flops.svh"

  // The capture forces of the observation run take minutes to build, so only
  // that run includes them
`ifdef PORLOCK_CAPTURE_OBSERVE
  `include "porlock_capture_observe.svh"
`endif

  wire [MACROS-1:0] macro_men     = `PORLOCK_MACRO_PIN(A_MEN);
  wire [MACROS-1:0] macro_wen     = `PORLOCK_MACRO_PIN(A_WEN);
  wire [MACROS-1:0] macro_ren     = `PORLOCK_MACRO_PIN(A_REN);
  wire [MACROS-1:0] macro_bist_en = `PORLOCK_MACRO_PIN(A_BIST_EN);

  // Macro pins and behavioural memories

  function automatic logic [8:0] macro_address(input int macro);
    case (macro)
      0:  return 9'(dut.\lb0.g_512x32.u_macro .A_ADDR);
      1:  return 9'(dut.\lb1.g_512x32.u_macro .A_ADDR);
      2:  return 9'(dut.\lb2.g_512x32.u_macro .A_ADDR);
      3:  return 9'(dut.\lb3.g_512x32.u_macro .A_ADDR);
      4:  return 9'(dut.\drb0.g_256x48.u_macro .A_ADDR);
      5:  return 9'(dut.\drb1.g_256x48.u_macro .A_ADDR);
      6:  return 9'(dut.\drb2.g_256x48.u_macro .A_ADDR);
      7:  return 9'(dut.\drb3.g_256x48.u_macro .A_ADDR);
      8:  return 9'(dut.\cb0.g_512x64.u_macro .A_ADDR);
      9:  return 9'(dut.\cb1.g_512x64.u_macro .A_ADDR);
      10: return 9'(dut.\vb0.g_256x32.u_macro .A_ADDR);
      default: return 9'(dut.\vb1.g_256x32.u_macro .A_ADDR);
    endcase
  endfunction

  function automatic logic [63:0] macro_din(input int macro);
    case (macro)
      0:  return 64'(dut.\lb0.g_512x32.u_macro .A_DIN);
      1:  return 64'(dut.\lb1.g_512x32.u_macro .A_DIN);
      2:  return 64'(dut.\lb2.g_512x32.u_macro .A_DIN);
      3:  return 64'(dut.\lb3.g_512x32.u_macro .A_DIN);
      4:  return 64'(dut.\drb0.g_256x48.u_macro .A_DIN);
      5:  return 64'(dut.\drb1.g_256x48.u_macro .A_DIN);
      6:  return 64'(dut.\drb2.g_256x48.u_macro .A_DIN);
      7:  return 64'(dut.\drb3.g_256x48.u_macro .A_DIN);
      8:  return 64'(dut.\cb0.g_512x64.u_macro .A_DIN);
      9:  return 64'(dut.\cb1.g_512x64.u_macro .A_DIN);
      10: return 64'(dut.\vb0.g_256x32.u_macro .A_DIN);
      default: return 64'(dut.\vb1.g_256x32.u_macro .A_DIN);
    endcase
  endfunction

  function automatic logic [63:0] memory_word(input int macro, input int address);
    case (macro)
      0:  return 64'(dut.\lb0.g_512x32.u_macro .`CAPTURE_CORE.memory[address]);
      1:  return 64'(dut.\lb1.g_512x32.u_macro .`CAPTURE_CORE.memory[address]);
      2:  return 64'(dut.\lb2.g_512x32.u_macro .`CAPTURE_CORE.memory[address]);
      3:  return 64'(dut.\lb3.g_512x32.u_macro .`CAPTURE_CORE.memory[address]);
      4:  return 64'(dut.\drb0.g_256x48.u_macro .`CAPTURE_CORE.memory[address]);
      5:  return 64'(dut.\drb1.g_256x48.u_macro .`CAPTURE_CORE.memory[address]);
      6:  return 64'(dut.\drb2.g_256x48.u_macro .`CAPTURE_CORE.memory[address]);
      7:  return 64'(dut.\drb3.g_256x48.u_macro .`CAPTURE_CORE.memory[address]);
      8:  return 64'(dut.\cb0.g_512x64.u_macro .`CAPTURE_CORE.memory[address]);
      9:  return 64'(dut.\cb1.g_512x64.u_macro .`CAPTURE_CORE.memory[address]);
      10: return 64'(dut.\vb0.g_256x32.u_macro .`CAPTURE_CORE.memory[address]);
      default: return 64'(dut.\vb1.g_256x32.u_macro .`CAPTURE_CORE.memory[address]);
    endcase
  endfunction

  task automatic forget_memory(input int macro);
    case (macro)
      0:  `CAPTURE_FORGET(\lb0.g_512x32.u_macro , 512)
      1:  `CAPTURE_FORGET(\lb1.g_512x32.u_macro , 512)
      2:  `CAPTURE_FORGET(\lb2.g_512x32.u_macro , 512)
      3:  `CAPTURE_FORGET(\lb3.g_512x32.u_macro , 512)
      4:  `CAPTURE_FORGET(\drb0.g_256x48.u_macro , 256)
      5:  `CAPTURE_FORGET(\drb1.g_256x48.u_macro , 256)
      6:  `CAPTURE_FORGET(\drb2.g_256x48.u_macro , 256)
      7:  `CAPTURE_FORGET(\drb3.g_256x48.u_macro , 256)
      8:  `CAPTURE_FORGET(\cb0.g_512x64.u_macro , 512)
      9:  `CAPTURE_FORGET(\cb1.g_512x64.u_macro , 512)
      10: `CAPTURE_FORGET(\vb0.g_256x32.u_macro , 256)
      default: `CAPTURE_FORGET(\vb1.g_256x32.u_macro , 256)
    endcase
  endtask

  task automatic forget_memories();
    for (int macro = 0; macro < MACROS; macro++)
      forget_memory(macro);
  endtask

  // Switch on the stuck address bit, which only the named macro carries
  task automatic arm_fault();
`ifdef PORLOCK_ADDRESS_FAULT
    dut.\lb0.g_512x32.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\lb1.g_512x32.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\lb2.g_512x32.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\lb3.g_512x32.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\drb0.g_256x48.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\drb1.g_256x48.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\drb2.g_256x48.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\drb3.g_256x48.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\cb0.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\cb1.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\vb0.g_256x32.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    dut.\vb1.g_256x32.u_macro .i_SRAM_1P_behavioral_bm_bist.armed = 1'b1;
    $display("%10.1f ns  fault armed", $realtime);
`endif
  endtask

  // Read data register of each wrapper, by chain and position
  int read_data_chain    [MACROS][64];
  int read_data_position [MACROS][64];
  int read_data_flops    [MACROS];

  function automatic int macro_index(input string name);
    for (int macro = 0; macro < MACROS; macro++)
      if (MACRO_NAMES[macro] == name)
        return macro;
    return -1;
  endfunction

  task automatic read_data_flop(input string name, input int data_bit, input int chain, input int position);
    int macro;
    macro = macro_index(name);
    if (macro < 0 || data_bit >= DATA_BITS[macro]) begin
      $display("%10.1f ns  ERROR read data flop %s bit %0d names no macro bit", $realtime, name, data_bit);
      return;
    end
    read_data_chain[macro][data_bit]    = chain;
    read_data_position[macro][data_bit] = position;
    read_data_flops[macro]++;
  endtask

  // Errors

  int errors;
  int macro_errors  [MACROS];
  int unload_errors [MACROS];
  int read_errors   [MACROS];

  task automatic fail(input string message);
    $display("%10.1f ns  ERROR %s", $realtime, message);
    errors++;
  endtask

  task automatic fail_macro(input int macro, input string message);
    $display("%10.1f ns  ERROR %s: %s", $realtime, MACRO_NAMES[macro], message);
    macro_errors[macro]++;
  endtask

  // Shift counts

  string chain_clocks  [CHAINS];
  int    chain_latches [CHAINS];
  string chain_lockups [CHAINS];
  int    listed_shifts [CHAINS];
  int    shift_count   [CHAINS];
  int    chain_lines   [CHAINS];
  bit    copied_flop   [CHAINS][LONGEST];
  int    shift_order   [CHAINS][$];
  int    longest_shift;

  `include "porlock_shift_count.svh"

  // Count the shift clocks of a chain, by the rule of the scan shift testbench
  task automatic count_shift_clocks(input int chain, output int count);
    string problem;
    count = chain_shift_count(CHAIN_LENGTH[chain], chain_clocks[chain], chain_latches[chain], chain_lockups[chain],
                              problem);
    if (count < 0)
      fail($sformatf("chain %0d: %s", chain, problem));
  endtask

  // Patterns

  typedef struct packed {
    logic [7:0]  pix_tdata;
    logic        pix_tvalid;
    logic        pix_tuser;
    logic        pix_tlast;
    logic        dot_tready;
    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    logic        tap_tms;
    logic        tap_tdi;
  } input_state;

  class capture_step;
    string       role;
    int          captures;
    bit          write;
    logic [8:0]  address;
    logic [63:0] data;
    input_state  inputs;
    chain_state  load;
    chain_state  expected;
    chain_state  mask;
    int          input_lines;
    int          loads;
    int          expects;
    int          masks;
  endclass

  class capture_pattern;
    int          number;
    int          macro;
    logic [8:0]  address;
    logic [63:0] data;
    int          stated_steps;
    capture_step steps[$];
  endclass

  capture_pattern patterns[$];

  function automatic string hex_word(input int macro, input logic [63:0] word);
    return DATA_BITS[macro] == 64 ? $sformatf("%016h", word) :
           DATA_BITS[macro] == 48 ? $sformatf("%012h", word[47:0]) : $sformatf("%08h", word[31:0]);
  endfunction

  // Read a pattern file: the plan of the generator, or the tester's file with
  // its expected bits and masks
  int    pattern_source;
  string pattern_path;

  function automatic string next_word();
    string word;
    if ($fscanf(pattern_source, "%s", word) != 1)
      return "";
    return word;
  endfunction

  task automatic skip_keyword(input string keyword);
    string word;
    word = next_word();
    if (word != keyword)
      fail($sformatf("%s: %s where %s belongs", pattern_path, word == "" ? "end of file" : word, keyword));
  endtask

  task automatic read_bits(input string label, input int chain, inout chain_state state, output bit complete);
    string bits;
    complete = 1'b0;
    bits = next_word();
    if (bits.len() != CHAIN_LENGTH[chain]) begin
      fail($sformatf("%s: %s %0d has %0d bits, chain %0d has %0d flops", pattern_path, label, chain, bits.len(),
                     chain, CHAIN_LENGTH[chain]));
      return;
    end
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      if (bits[position] != "0" && bits[position] != "1") begin
        fail($sformatf("%s: %s %0d holds %s at position %0d", pattern_path, label, chain, bits.substr(position,
                       position), position));
        return;
      end
      state[chain][position] = bits[position] == "1";
    end
    complete = 1'b1;
  endtask

  function automatic string timeplate_text();
    return $sformatf("shift_ns %0.1f capture_ns %0.1f force %0.3f strobe %0.3f", SHIFT_PERIOD_NS, CAPTURE_PERIOD_NS,
                     FORCE_FRACTION, STROBE_FRACTION);
  endfunction

  // Mark the flops of a chain that load a copy of the next, from a list such as "2" or "2,40", or "-"
  task automatic read_copied(input int chain, input string list);
    int position;
    int start;
    if (list == "-")
      return;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        position = list.substr(start, index - 1).atoi();
        if (index == start || position < 0 || position + 1 >= CHAIN_LENGTH[chain]
            || list.substr(start, index - 1) != $sformatf("%0d", position))
          fail($sformatf("%s: chain %0d copied list %s holds no flop position", pattern_path, chain, list));
        else
          copied_flop[chain][position] = 1'b1;
        start = index + 1;
      end
  endtask

  task automatic read_patterns(input bit need_expected);
    string          word;
    string          name;
    int             value;
    int             chain;
    int             stated;
    int             shifts;
    int             timeplate_lines;
    real            timeplate_value;
    logic [63:0]    value_read;
    bit             complete;
    capture_pattern entry;
    capture_step    step;

    pattern_source = $fopen(pattern_path, "r");
    if (pattern_source == 0) begin
      fail($sformatf("cannot read %s", pattern_path));
      return;
    end
    stated          = -1;
    timeplate_lines = 0;
    forever begin
      word = next_word();
      if (word == "")
        break;
      case (word)
        "chains": begin
          value = next_word().atoi();
          if (value != CHAINS)
            fail($sformatf("%s: %0d chains, the netlist has %0d", pattern_path, value, CHAINS));
        end
        "chain": begin
          chain = next_word().atoi();
          skip_keyword("length");
          value = next_word().atoi();
          skip_keyword("shifts");
          shifts = next_word().atoi();
          skip_keyword("copied");
          word = next_word();
          if (chain < 0 || chain >= CHAINS || value != CHAIN_LENGTH[chain]) begin
            fail($sformatf("%s: chain %0d of length %0d does not match the chain list", pattern_path, chain, value));
            break;
          end
          chain_lines[chain]++;
          shift_count[chain] = shifts;
          if (shifts != listed_shifts[chain])
            fail($sformatf("%s: chain %0d shifts %0d, the clocks of the chain list (%s) give %0d", pattern_path,
                           chain, shifts, chain_clocks[chain], listed_shifts[chain]));
          read_copied(chain, word);
        end
        "timeplate": begin
          timeplate_lines++;
          for (int index = 0; index < 4; index++) begin
            name = next_word();
            timeplate_value = next_word().atoreal();
            if ((name == "shift_ns" && timeplate_value != SHIFT_PERIOD_NS)
                || (name == "capture_ns" && timeplate_value != CAPTURE_PERIOD_NS)
                || (name == "force" && timeplate_value != FORCE_FRACTION)
                || (name == "strobe" && timeplate_value != STROBE_FRACTION))
              fail($sformatf("%s: timeplate %s %0.3f, this testbench applies %s", pattern_path, name, timeplate_value,
                             timeplate_text()));
            else if (name != "shift_ns" && name != "capture_ns" && name != "force" && name != "strobe")
              fail($sformatf("%s: unknown timeplate entry %s", pattern_path, name));
          end
        end
        "patterns":
          stated = next_word().atoi();
        "pattern": begin
          entry        = new();
          entry.number = next_word().atoi();
          skip_keyword("macro");
          name        = next_word();
          entry.macro = macro_index(name);
          if (entry.macro < 0) begin
            fail($sformatf("%s: pattern %0d names no macro (%s)", pattern_path, entry.number, name));
            entry.macro = 0;
          end
          skip_keyword("address");
          void'($sscanf(next_word(), "%h", entry.address));
          skip_keyword("data");
          void'($sscanf(next_word(), "%h", entry.data));
          skip_keyword("steps");
          entry.stated_steps = next_word().atoi();
          patterns.push_back(entry);
        end
        "step": begin
          if (patterns.size() == 0) begin
            fail($sformatf("%s: a step before the first pattern", pattern_path));
            break;
          end
          step = new();
          void'(next_word());
          skip_keyword("role");
          step.role = next_word();
          skip_keyword("address");
          void'($sscanf(next_word(), "%h", step.address));
          skip_keyword("data");
          word       = next_word();
          step.write = word != "-";
          step.data  = '0;
          if (step.write)
            void'($sscanf(word, "%h", step.data));
          skip_keyword("captures");
          step.captures = next_word().atoi();
          patterns[$].steps.push_back(step);
        end
        "inputs": begin
          if (step == null) begin
            fail($sformatf("%s: inputs before the first step", pattern_path));
            break;
          end
          step.input_lines++;
          for (int index = 0; index < 12; index++) begin
            name = next_word();
            void'($sscanf(next_word(), "%h", value_read));
            case (name)
              "pix_tdata":   step.inputs.pix_tdata   = value_read[7:0];
              "pix_tvalid":  step.inputs.pix_tvalid  = value_read[0];
              "pix_tuser":   step.inputs.pix_tuser   = value_read[0];
              "pix_tlast":   step.inputs.pix_tlast   = value_read[0];
              "dot_tready":  step.inputs.dot_tready  = value_read[0];
              "apb_paddr":   step.inputs.apb_paddr   = value_read[11:0];
              "apb_psel":    step.inputs.apb_psel    = value_read[0];
              "apb_penable": step.inputs.apb_penable = value_read[0];
              "apb_pwrite":  step.inputs.apb_pwrite  = value_read[0];
              "apb_pwdata":  step.inputs.apb_pwdata  = value_read[31:0];
              "tap_tms":     step.inputs.tap_tms     = value_read[0];
              "tap_tdi":     step.inputs.tap_tdi     = value_read[0];
              default: fail($sformatf("%s: unknown input %s", pattern_path, name));
            endcase
          end
        end
        "load", "expect", "mask": begin
          chain = next_word().atoi();
          if (step == null || chain < 0 || chain >= CHAINS) begin
            fail($sformatf("%s: %s %0d outside a step or the chains", pattern_path, word, chain));
            break;
          end
          if (word == "load") begin
            read_bits(word, chain, step.load, complete);
            step.loads += complete;
          end else if (word == "expect") begin
            read_bits(word, chain, step.expected, complete);
            step.expects += complete;
          end else begin
            read_bits(word, chain, step.mask, complete);
            step.masks += complete;
          end
        end
        default: begin
          fail($sformatf("%s: unparsed word %s", pattern_path, word));
          break;
        end
      endcase
    end
    $fclose(pattern_source);

    if (stated != patterns.size())
      fail($sformatf("%s: states %0d patterns and holds %0d", pattern_path, stated, patterns.size()));
    if (timeplate_lines > 1 || (need_expected && timeplate_lines != 1))
      fail($sformatf("%s: %0d timeplate lines", pattern_path, timeplate_lines));
    order_shifts();
    foreach (patterns[index]) begin
      if (patterns[index].steps.size() != patterns[index].stated_steps)
        fail($sformatf("%s: pattern %0d states %0d steps and holds %0d", pattern_path, patterns[index].number,
                       patterns[index].stated_steps, patterns[index].steps.size()));
      foreach (patterns[index].steps[position]) begin
        step = patterns[index].steps[position];
        if (step.input_lines != 1 || step.captures < 1 || step.loads != CHAINS
            || (need_expected && (step.expects != CHAINS || step.masks != CHAINS)))
          fail($sformatf("%s: pattern %0d step %0d has %0d inputs, %0d load, %0d expect and %0d mask lines and %0d captures",
                         pattern_path, patterns[index].number, position, step.input_lines, step.loads, step.expects,
                         step.masks, step.captures));

        // A copying flop must load the bit of the next flop and be masked
        for (int chain = 0; chain < CHAINS; chain++)
          for (int bit_index = 0; bit_index + 1 < CHAIN_LENGTH[chain]; bit_index++)
            if (copied_flop[chain][bit_index]) begin
              if (step.load[chain][bit_index] !== step.load[chain][bit_index + 1])
                fail($sformatf("%s: pattern %0d step %0d: chain %0d bit %0d loads %b, but takes the %b of bit %0d",
                               pattern_path, patterns[index].number, position, chain, bit_index,
                               step.load[chain][bit_index], step.load[chain][bit_index + 1], bit_index + 1));
              if (need_expected && step.mask[chain][bit_index] !== 1'b0)
                fail($sformatf("%s: pattern %0d step %0d: chain %0d bit %0d is compared, but its capture never reaches scan_out",
                               pattern_path, patterns[index].number, position, chain, bit_index));
            end
      end
    end
  endtask

  // List each chain's flops in shift order, from the one next to scan_out.
  // A copying flop takes the bit of the flop after it, so it has no bit of
  // its own in the stream and its capture never reaches scan_out.
  task automatic order_shifts();
    longest_shift = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_lines[chain] != 1) begin
        fail($sformatf("%s: %0d lines for chain %0d", pattern_path, chain_lines[chain], chain));
        continue;
      end
      shift_order[chain] = {};
      for (int position = CHAIN_LENGTH[chain] - 1; position >= 0; position--)
        if (!copied_flop[chain][position])
          shift_order[chain].push_back(position);
      if (shift_order[chain].size() != shift_count[chain])
        fail($sformatf("%s: chain %0d shifts %0d with %0d flops copied of %0d", pattern_path, chain,
                       shift_count[chain], CHAIN_LENGTH[chain] - shift_order[chain].size(), CHAIN_LENGTH[chain]));
      longest_shift = shift_count[chain] > longest_shift ? shift_count[chain] : longest_shift;
    end
  endtask

  // Check that every macro has one pattern with a neighbour write for each
  // address bit between its write and its read
  task automatic check_plan();
    int    count [MACROS];
    bit    neighbours [9];
    string role;
    foreach (patterns[index]) begin
      capture_pattern entry;
      entry = patterns[index];
      count[entry.macro]++;
      neighbours = '{default: 1'b0};
      if (entry.steps.size() < 2 || entry.steps[0].role != "write" || entry.steps[$].role != "read") begin
        fail($sformatf("pattern %0d does not start with a write and end with a read", entry.number));
        continue;
      end
      foreach (entry.steps[number]) begin
        role = entry.steps[number].role;
        for (int address_bit = 0; address_bit < ADDRESS_BITS[entry.macro]; address_bit++)
          if (role == $sformatf("neighbour%0d", address_bit)
              && entry.steps[number].address == (entry.address ^ (9'd1 << address_bit)))
            neighbours[address_bit] = 1'b1;
      end
      for (int address_bit = 0; address_bit < ADDRESS_BITS[entry.macro]; address_bit++)
        if (!neighbours[address_bit])
          fail($sformatf("MISS %s: pattern %0d has no neighbour write for address bit %0d",
                         MACRO_NAMES[entry.macro], entry.number, address_bit));
    end
    for (int macro = 0; macro < MACROS; macro++)
      if (count[macro] == 0)
        fail($sformatf("MISS %s: no pattern", MACRO_NAMES[macro]));
  endtask

  // Shift and capture

  int shift_clocks;
  int capture_clocks;
  int forgotten;

  // Tester periods. Each period begins with the rising edge of the three
  // clocks and has its falling edge at the middle. Inputs are forced at
  // FORCE_FRACTION and outputs strobed at STROBE_FRACTION of the period.
  realtime period_start;
  real     period_length;
  bit      hazard [MACROS];

  // Move to a point of the running period, with the falling edge on the way
  task automatic advance_to(input real fraction);
    realtime middle;
    realtime target;
    middle = period_start + period_length / 2.0;
    target = period_start + period_length * fraction;
    if ($realtime < middle && target >= middle) begin
      #(middle - $realtime);
      test_clock = 1'b0;
    end
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // End the running period and start the next with its rising edge
  task automatic begin_period(input real period);
    if (period_length > 0.0)
      advance_to(1.0);
    test_clock    = 1'b1;
    period_start  = $realtime;
    period_length = period;
  endtask

  // Move to the force time. A macro whose pins showed an unknown access
  // before the rising edge is made unknown now, after the edge.
  task automatic advance_to_force();
    advance_to(FORCE_FRACTION);
    for (int macro = 0; macro < MACROS; macro++)
      if (hazard[macro]) begin
        forget_memory(macro);
        forgotten++;
        hazard[macro] = 1'b0;
      end
  endtask

  // Shift one state in while the previous one comes out, in as many shift
  // periods as the chain of most shifts needs. A chain of fewer shifts takes
  // fill bits first, so every chain ends its load at the same rising edge. The
  // first bit in and the first bit out are those of the flop next to
  // scan_out. The flops are read just after scan_en rises in the first
  // period, before any shift edge, which gives the captured state that the
  // unload must show. A flop whose clock gate took an unknown enable in the
  // capture turns unknown in the kit's model when its scan multiplexer
  // changes at that rise, so it is not read before.
  task automatic shift_chains(input chain_state load, output chain_state captured, output chain_state unload);
    int index;
    unload = '{default: 'x};
    for (int clock = 0; clock < longest_shift; clock++) begin
      begin_period(SHIFT_PERIOD_NS);
      advance_to_force();
      scan_en = 1'b1;
      if (clock == 0) begin
        #0.001;
        read_flops(captured);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        index          = clock - (longest_shift - shift_count[chain]);
        scan_in[chain] = index >= 0 ? load[chain][shift_order[chain][index]] : 1'b0;
      end
      advance_to(STROBE_FRACTION);
      for (int chain = 0; chain < CHAINS; chain++)
        if (clock < shift_count[chain])
          unload[chain][shift_order[chain][clock]] = scan_out[chain];
      shift_clocks++;
    end
  endtask

  task automatic apply_inputs(input input_state inputs);
    pix_tdata   = inputs.pix_tdata;
    pix_tvalid  = inputs.pix_tvalid;
    pix_tuser   = inputs.pix_tuser;
    pix_tlast   = inputs.pix_tlast;
    dot_tready  = inputs.dot_tready;
    apb_paddr   = inputs.apb_paddr;
    apb_psel    = inputs.apb_psel;
    apb_penable = inputs.apb_penable;
    apb_pwrite  = inputs.apb_pwrite;
    apb_pwdata  = inputs.apb_pwdata;
    tap_tms     = inputs.tap_tms;
    tap_tdi     = inputs.tap_tdi;
  endtask

  // Run the capture periods of a step. scan_en is forced low at the force
  // time of each, the falling-edge flops capture at its falling edge and the
  // rising-edge flops and macros at the rising edge that ends it, and scan_en
  // returns high at the force time of the first unload period. The loaded
  // flops are checked before the first falling edge and the macro pins at the
  // strobe time, just before the macros are clocked. The kit's memory model
  // ignores an access whose enable, write enable or write address is unknown,
  // where the silicon may write anywhere, so such a macro is made wholly
  // unknown after the edge.
  task automatic capture_periods(input string name, input capture_pattern entry, input capture_step step);
    for (int pulse = 0; pulse < step.captures; pulse++) begin
      begin_period(CAPTURE_PERIOD_NS);
      advance_to_force();
      if (pulse == 0)
        check_load(name, step);
      scan_en = 1'b0;
      apply_inputs(step.inputs);
      advance_to(STROBE_FRACTION);
      if (pulse == 0)
        check_access(name, entry, step);
      for (int macro = 0; macro < MACROS; macro++)
        hazard[macro] = $isunknown(macro_men[macro])
                        || (macro_men[macro] === 1'b1 && ($isunknown(macro_wen[macro])
                            || (macro_wen[macro] === 1'b1 && $isunknown(macro_address(macro)))));
      capture_clocks++;
    end
  endtask

  // Check that the flops hold the load before the first capture edge
  task automatic check_load(input string name, input capture_step step);
    chain_state loaded;
    int         mismatches;
    read_flops(loaded);
    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (loaded[chain][position] !== step.load[chain][position]) begin
          if (mismatches < REPORT_LIMIT)
            $display("%10.1f ns  %s: chain %0d bit %0d holds %b, loaded %b", $realtime, name, chain, position,
                     loaded[chain][position], step.load[chain][position]);
          mismatches++;
        end
    if (mismatches != 0)
      fail($sformatf("%s: %0d flops differ from the load", name, mismatches));
  endtask

  // Check the access that the macro pins show before the first capture edge
  task automatic check_access(input string name, input capture_pattern entry, input capture_step step);
    logic [8:0]  pin_address;
    logic [63:0] pin_data;
    logic [63:0] data_mask;
    pin_address = macro_address(entry.macro);
    pin_data    = macro_din(entry.macro);
    data_mask   = DATA_BITS[entry.macro] == 64 ? '1 : (64'd1 << DATA_BITS[entry.macro]) - 1;
    if (macro_men[entry.macro] !== 1'b1 || macro_wen[entry.macro] !== step.write
        || macro_ren[entry.macro] !== !step.write || pin_address !== step.address
        || (step.write && (pin_data & data_mask) !== step.data))
      fail($sformatf("%s: %s pins A_MEN %b A_WEN %b A_REN %b A_ADDR %03h A_DIN %h, planned %s of %03h", name,
                     MACRO_NAMES[entry.macro], macro_men[entry.macro], macro_wen[entry.macro],
                     macro_ren[entry.macro], pin_address, pin_data, step.write ? "a write" : "a read",
                     step.address));
    for (int macro = 0; macro < MACROS; macro++)
      if (macro_bist_en[macro] !== 1'b0 || (macro != entry.macro && macro_men[macro] !== 1'b0))
        fail($sformatf("%s: %s has A_MEN %b and A_BIST_EN %b, planned idle", name, MACRO_NAMES[macro],
                       macro_men[macro], macro_bist_en[macro]));
  endtask

  // Word in the read data flops of an unload
  function automatic logic [63:0] unloaded_word(input int macro, input chain_state unload);
    logic [63:0] word;
    word = '0;
    for (int data_bit = 0; data_bit < DATA_BITS[macro]; data_bit++)
      word[data_bit] = unload[read_data_chain[macro][data_bit]][read_data_position[macro][data_bit]];
    return word;
  endfunction

  // Check that a read unloads the word written at its address, and name the
  // neighbour whose word it unloads instead
  int read_checks;

  task automatic check_read(input string name, input capture_pattern entry, input chain_state unload);
    logic [63:0] word;
    string       source;
    word = unloaded_word(entry.macro, unload);
    if (word === entry.data) begin
      read_checks++;
      $display("%10.1f ns  %s: %s read of %03h unloads %s as written", $realtime, name, MACRO_NAMES[entry.macro],
               entry.address, hex_word(entry.macro, word));
      return;
    end
    source = "no word of the pattern";
    foreach (entry.steps[number])
      if (entry.steps[number].write && entry.steps[number].data === word)
        source = $sformatf("the word of %s at %03h", entry.steps[number].role, entry.steps[number].address);
    fail_macro(entry.macro, $sformatf("%s: read of %03h unloads %s, %s, written %s", name, entry.address,
                                      hex_word(entry.macro, word), source, hex_word(entry.macro, entry.data)));
    read_errors[entry.macro]++;
  endtask

  // Check a write in the memory model
  int write_checks;

  task automatic check_write(input string name, input capture_pattern entry, input capture_step step);
    logic [63:0] word;
    word = memory_word(entry.macro, step.address);
    if (word === step.data)
      write_checks++;
    else
      fail_macro(entry.macro, $sformatf("%s: %s of %03h left %s in the memory, written %s", name, step.role,
                                        step.address, hex_word(entry.macro, word), hex_word(entry.macro, step.data)));
  endtask

  // Generation: run the plan with every memory unknown at the start of each
  // pattern, and take the expected bits and masks from the captured flops

  int unload_mismatches;
  int masked_bits;
  int compared_bits;

  task automatic finish_generated_step(input string name, input capture_pattern entry, input capture_step step,
                                       input chain_state captured, input chain_state unload);
    int mismatches;

    // Check the write of the last capture edge, which the shift leaves alone
    if (step.write)
      check_write(name, entry, step);
    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        step.expected[chain][position] = captured[chain][position] === 1'b1;
        step.mask[chain][position]     = !$isunknown(captured[chain][position]) && !copied_flop[chain][position];
        if (step.mask[chain][position])
          compared_bits++;
        else
          masked_bits++;
        if (copied_flop[chain][position])
          continue;
        if (unload[chain][position] !== captured[chain][position]) begin
          if (mismatches < REPORT_LIMIT)
            fail($sformatf("%s: chain %0d position %0d unloads %b, captured %b", name, chain, position,
                           unload[chain][position], captured[chain][position]));
          mismatches++;
        end
      end
    unload_mismatches += mismatches;
    if (step.role == "read")
      check_read(name, entry, unload);
  endtask

  task automatic generate_patterns();
    chain_state     captured;
    chain_state     unload;
    chain_state     flush;
    capture_pattern entry;
    capture_pattern previous_entry;
    capture_step    step;
    capture_step    previous_step;
    string          name;
    string          previous_name;

    previous_step = null;
    foreach (patterns[index]) begin
      entry = patterns[index];
      foreach (entry.steps[number]) begin
        step = entry.steps[number];
        name = $sformatf("pattern %0d step %0d", entry.number, number);
        shift_chains(step.load, captured, unload);
        if (previous_step != null)
          finish_generated_step(previous_name, previous_entry, previous_step, captured, unload);
        if (number == 0)
          forget_memories();
        capture_periods(name, entry, step);
        previous_step  = step;
        previous_entry = entry;
        previous_name  = name;
      end
      $display("%10.1f ns  pattern %0d: %s, %0d steps", $realtime, entry.number, MACRO_NAMES[entry.macro],
               entry.steps.size());
    end
    flush = '{default: '0};
    shift_chains(flush, captured, unload);
    if (previous_step != null)
      finish_generated_step(previous_name, previous_entry, previous_step, captured, unload);
  endtask

  task automatic write_state(input int file, input string label, input chain_state state);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "%s %0d ", label, chain);
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        $fwrite(file, "%0d", state[chain][position] === 1'b1);
      $fwrite(file, "\n");
    end
  endtask

  function automatic string copied_text(input int chain);
    string list;
    list = "";
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
      if (copied_flop[chain][position])
        list = {list, list == "" ? "" : ",", $sformatf("%0d", position)};
    return list == "" ? "-" : list;
  endfunction

  task automatic write_patterns(input string path);
    int             file;
    capture_pattern entry;
    capture_step    step;
    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end
    $fdisplay(file, "timeplate %s", timeplate_text());
    $fdisplay(file, "chains %0d", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++)
      $fdisplay(file, "chain %0d length %0d shifts %0d copied %s", chain, CHAIN_LENGTH[chain], shift_count[chain],
                copied_text(chain));
    $fdisplay(file, "patterns %0d", patterns.size());
    foreach (patterns[index]) begin
      entry = patterns[index];
      $fdisplay(file, "pattern %0d macro %s address %03h data %s steps %0d", entry.number, MACRO_NAMES[entry.macro],
                entry.address, hex_word(entry.macro, entry.data), entry.steps.size());
      foreach (entry.steps[number]) begin
        step = entry.steps[number];
        $fdisplay(file, "step %0d role %s address %03h data %s captures %0d", number, step.role, step.address,
                  step.write ? hex_word(entry.macro, step.data) : "-", step.captures);
        $fdisplay(file, "inputs pix_tdata %02h pix_tvalid %0b pix_tuser %0b pix_tlast %0b dot_tready %0b apb_paddr %03h apb_psel %0b apb_penable %0b apb_pwrite %0b apb_pwdata %08h tap_tms %0b tap_tdi %0b",
                  step.inputs.pix_tdata, step.inputs.pix_tvalid, step.inputs.pix_tuser, step.inputs.pix_tlast,
                  step.inputs.dot_tready, step.inputs.apb_paddr, step.inputs.apb_psel, step.inputs.apb_penable,
                  step.inputs.apb_pwrite, step.inputs.apb_pwdata, step.inputs.tap_tms, step.inputs.tap_tdi);
        write_state(file, "load", step.load);
        write_state(file, "expect", step.expected);
        write_state(file, "mask", step.mask);
      end
    end
    $fclose(file);
    $display("%10.1f ns  %0d patterns written to %s", $realtime, patterns.size(), path);
  endtask

  // Application: run the tester's file in the chosen order from an unknown
  // start, and compare every unload with its expected bits where the mask is 1

  int results_file;
  int failed_patterns [$];

  task automatic finish_applied_step(input string name, input capture_pattern entry, input int number,
                                     input capture_step step, input chain_state unload);
    int mismatches;

    // Check the write of the last capture edge, which the shift leaves alone
    if (step.write)
      check_write(name, entry, step);
    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (results_file != 0)
        $fwrite(results_file, "pattern %0d step %0d chain %0d ", entry.number, number, chain);
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (step.mask[chain][position]) begin
          compared_bits++;
          if (unload[chain][position] !== step.expected[chain][position]) begin
            if (mismatches < REPORT_LIMIT)
              $display("%10.1f ns  %s: chain %0d position %0d unloads %b, expected %b", $realtime, name, chain,
                       position, unload[chain][position], step.expected[chain][position]);
            mismatches++;
          end
        end else begin
          masked_bits++;
        end
        if (results_file != 0)
          $fwrite(results_file, "%s", !step.mask[chain][position] ? "." : $sformatf("%b", unload[chain][position]));
      end
      if (results_file != 0)
        $fwrite(results_file, "\n");
    end
    if (mismatches != 0) begin
      fail_macro(entry.macro, $sformatf("%s: %0d unloaded bits differ from the expected bits", name, mismatches));
      unload_errors[entry.macro]++;
      if (failed_patterns.size() == 0 || failed_patterns[$] != entry.number)
        failed_patterns.push_back(entry.number);
    end
    unload_mismatches += mismatches;
    if (step.role == "read")
      check_read(name, entry, unload);
  endtask

  task automatic apply_patterns(input int order [$]);
    chain_state     captured;
    chain_state     unload;
    chain_state     flush;
    capture_pattern entry;
    capture_pattern previous_entry;
    capture_step    step;
    capture_step    previous_step;
    string          name;
    string          previous_name;
    int             previous_number;

    previous_step = null;
    foreach (order[index]) begin
      entry = patterns[order[index]];
      foreach (entry.steps[number]) begin
        step = entry.steps[number];
        name = $sformatf("pattern %0d step %0d", entry.number, number);
        shift_chains(step.load, captured, unload);
        if (previous_step != null)
          finish_applied_step(previous_name, previous_entry, previous_number, previous_step, unload);
        capture_periods(name, entry, step);
        previous_step   = step;
        previous_entry  = entry;
        previous_name   = name;
        previous_number = number;
      end
      $display("%10.1f ns  pattern %0d: %s, %0d steps applied", $realtime, entry.number, MACRO_NAMES[entry.macro],
               entry.steps.size());
    end
    flush = '{default: '0};
    shift_chains(flush, captured, unload);
    if (previous_step != null)
      finish_applied_step(previous_name, previous_entry, previous_number, previous_step, unload);
  endtask

  // Order of application: the file, reversed, a seeded shuffle, or one pattern
  function automatic bit pattern_order(input string order_name, output int order [$], output string described);
    int          seed;
    int          swap;
    int          held;
    int unsigned state;
    order = {};
    if (order_name == "file" || order_name == "reverse" || order_name.substr(0, 7) == "shuffle:") begin
      foreach (patterns[index])
        order.push_back(index);
      described = order_name == "file" ? "in file order" : "reversed";
      if (order_name == "reverse")
        order.reverse();
      else if (order_name != "file") begin
        seed  = order_name.substr(8, order_name.len() - 1).atoi();
        state = seed;
        for (int index = order.size() - 1; index > 0; index--) begin
          state = state * 1103515245 + 12345;
          swap  = (state >> 8) % (index + 1);
          held  = order[index];
          order[index] = order[swap];
          order[swap]  = held;
        end
        described = $sformatf("shuffled with seed %0d", seed);
      end
      return 1'b1;
    end
    if (order_name == "last") begin
      order.push_back(patterns.size() - 1);
      described = "last pattern alone";
      return patterns.size() > 0;
    end
    foreach (patterns[index])
      if ($sformatf("%0d", patterns[index].number) == order_name) begin
        order.push_back(index);
        described = $sformatf("pattern %0d alone", patterns[index].number);
        return 1'b1;
      end
    return 1'b0;
  endfunction

`ifdef PORLOCK_CAPTURE_OBSERVE
  // Observation: give every flop of a chain a code of its position, force
  // each code bit in turn onto the nets that the flops capture, and find the
  // code of every flop in the unload. A flop whose code shows at no strobe
  // never brings its capture to scan_out.

  localparam int OBSERVATIONS   = 2 * CODE_BITS;
  localparam int OBSERVE_MARGIN = 4;
  localparam int OBSERVE_SLOTS  = LONGEST + OBSERVE_MARGIN;

  logic [OBSERVATIONS-1:0] observed [CHAINS][OBSERVE_SLOTS];

  // Pick the code bit that every flop captures in one observation. The
  // second half repeats the first inverted, so every flop captures both values.
  task automatic set_capture_values(input int observation);
    observe_select = 1 << (observation % CODE_BITS);
    observe_invert = observation >= CODE_BITS;
  endtask

  // Run one capture period with every flop forced, then unload with scan_in
  // unknown, so that no strobe after the chain's last flop can show a code
  task automatic observe_once(input int observation);
    set_capture_values(observation);
    begin_period(CAPTURE_PERIOD_NS);
    advance_to_force();
    scan_en = 1'b0;
    force_captures();
    capture_clocks++;
    for (int clock = 0; clock < OBSERVE_SLOTS; clock++) begin
      begin_period(SHIFT_PERIOD_NS);
      advance_to_force();
      if (clock == 0) begin
        release_captures();
        scan_en = 1'b1;
      end
      scan_in = 'x;
      advance_to(STROBE_FRACTION);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][clock][observation] = scan_out[chain];
      shift_clocks++;
    end
  endtask

  // Position whose code a strobe shows, or -1
  function automatic int decoded_position(input int chain, input logic [OBSERVATIONS-1:0] seen);
    logic [CODE_BITS-1:0] code;
    if ($isunknown(seen))
      return -1;
    code = seen[CODE_BITS-1:0];
    if (seen[OBSERVATIONS-1:CODE_BITS] !== ~code || code >= CHAIN_LENGTH[chain])
      return -1;
    return int'(code);
  endfunction

  int lost_flops;

  task automatic observe_captures();
    int strobe_of [LONGEST];
    int position;
    int previous;
    int unloaded;
    int reported;
    for (int observation = 0; observation < OBSERVATIONS; observation++) begin
      observe_once(observation);
      $display("%10.1f ns  observation %0d of %0d: code bit %0d%s forced", $realtime, observation + 1, OBSERVATIONS,
               observation % CODE_BITS, observation >= CODE_BITS ? " inverted" : "");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      foreach (strobe_of[index])
        strobe_of[index] = -1;
      unloaded = 0;
      previous = CHAIN_LENGTH[chain];
      reported = 0;

      // Take the codes in strobe order, which must fall from the last flop
      for (int strobe = 0; strobe < OBSERVE_SLOTS; strobe++) begin
        position = decoded_position(chain, observed[chain][strobe]);
        if (position < 0)
          continue;
        if (strobe != unloaded)
          fail($sformatf("chain %0d: strobe %0d shows bit %0d (%s) after a strobe without a code", chain, strobe,
                         position, flop_names[chain][position]));
        else if (strobe_of[position] >= 0)
          fail($sformatf("chain %0d: bit %0d (%s) shows at strobes %0d and %0d", chain, position,
                         flop_names[chain][position], strobe_of[position], strobe));
        else if (position >= previous)
          fail($sformatf("chain %0d: strobe %0d shows bit %0d (%s) after bit %0d", chain, strobe, position,
                         flop_names[chain][position], previous));
        strobe_of[position] = strobe;
        previous            = position;
        unloaded++;
      end

      // Name every flop whose capture never came out
      for (int bit_index = 0; bit_index < CHAIN_LENGTH[chain]; bit_index++)
        if (strobe_of[bit_index] < 0) begin
          if (reported < REPORT_LIMIT * 4)
            fail($sformatf("chain %0d bit %0d (%s): its capture never reaches scan_out", chain, bit_index,
                           flop_names[chain][bit_index]));
          else
            errors++;
          reported++;
          lost_flops++;
        end
      if (unloaded != listed_shifts[chain])
        fail($sformatf("chain %0d: the captures unload in %0d shift clocks, the chain list gives %0d", chain,
                       unloaded, listed_shifts[chain]));
      $display("%10.1f ns  chain %0d: %0d flops, %0d captures unloaded, %0d lost, %0d shift clocks in the chain list",
               $realtime, chain, CHAIN_LENGTH[chain], unloaded, reported, listed_shifts[chain]);
    end
  endtask
`endif

  // Test sequence

  initial begin
    string mode;
    string output_path;
    string results_path;
    string order_name;
    string described;
    string expected_name;
    string listed;
    string chain_list;
    int    order [$];
    int    expected_macro;
    int    failed_macros;
    int    read_steps;
    bit    pass;

    if (!$value$plusargs("mode=%s", mode))
      mode = "generate";
    if (!$value$plusargs("patterns=%s", pattern_path))
      pattern_path = "capture_patterns.txt";
    expected_macro = -1;
    if ($value$plusargs("expect_fail=%s", expected_name)) begin
      expected_macro = macro_index(expected_name);
      if (expected_macro < 0) begin
        $error("capture: +expect_fail=%s names no macro", expected_name);
        $display("CAPTURE FAIL");
        $finish;
      end
    end
    if (CHAINS != 8 || (mode != "generate" && mode != "apply" && mode != "observe")) begin
      $error("capture: %0d chains in the flop list, 8 scan ports, mode %s", CHAINS, mode);
      $display("CAPTURE FAIL");
      $finish;
    end
    place_read_data();
    for (int macro = 0; macro < MACROS; macro++)
      if (read_data_flops[macro] != DATA_BITS[macro])
        fail($sformatf("%s: %0d read data flops in the chains, %0d bits", MACRO_NAMES[macro], read_data_flops[macro],
                       DATA_BITS[macro]));

    // Count the shifts of each chain from the clocks of the chain list
    if (!$value$plusargs("chain_list=%s", chain_list)
        || !read_chain_list(chain_list, chain_clocks, chain_latches, chain_lockups)) begin
      $error("capture: no chain list to read the clocks from (+chain_list)");
      $display("CAPTURE FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clocks[chain] == "")
        fail($sformatf("no clocks for chain %0d in %s", chain, chain_list));
      else
        count_shift_clocks(chain, listed_shifts[chain]);
    end

    // Observe every capture at scan_out, without patterns
    if (mode == "observe") begin
`ifdef PORLOCK_CAPTURE_OBSERVE
      name_flops();
      $display("%10.1f ns  observe: %0d chains of up to %0d flops, %0d observations of %0d capture and %0d shift periods",
               $realtime, CHAINS, LONGEST, OBSERVATIONS, 1, OBSERVE_SLOTS);
      $display("%10.1f ns  clk, pclk and tck from one source, %0.1f ns shift and %0.1f ns capture periods, inputs forced at %0.3f and scan_out strobed at %0.3f of the period",
               $realtime, SHIFT_PERIOD_NS, CAPTURE_PERIOD_NS, FORCE_FRACTION, STROBE_FRACTION);
      for (int chain = 0; chain < CHAINS; chain++)
        $display("%10.1f ns  chain %0d: %0d flops, clocks %s, lockups %s, %0d shift clocks in the chain list", $realtime,
                 chain, CHAIN_LENGTH[chain], chain_clocks[chain],
                 chain_lockups[chain] != "" ? chain_lockups[chain] : $sformatf("%0d counted", chain_latches[chain]),
                 listed_shifts[chain]);
      #(SHIFT_PERIOD_NS / 2.0);
      if (errors == 0)
        observe_captures();
      $display("%10.1f ns  %0d shift and %0d capture clocks, %0d flops whose capture never reaches scan_out", $realtime,
               shift_clocks, capture_clocks, lost_flops);
`else
      fail("+mode=observe needs the capture forces (PORLOCK_CAPTURE_OBSERVE)");
`endif
      if (errors == 0) begin
        $display("CAPTURE PASS: the capture of every scan flop reaches scan_out");
      end else begin
        $error("capture: %0d errors", errors);
        $display("CAPTURE FAIL");
      end
      $finish;
    end

    read_patterns(mode == "apply");
    read_steps = 0;
    foreach (patterns[index])
      read_steps += patterns[index].steps.size();
    $display("%10.1f ns  %s: %0d patterns of %0d steps from %s, %0d chains of up to %0d flops", $realtime, mode,
             patterns.size(), read_steps, pattern_path, CHAINS, LONGEST);
    $display("%10.1f ns  clk, pclk and tck from one source, %0.1f ns shift and %0.1f ns capture periods, inputs forced at %0.3f and scan_out strobed at %0.3f of the period",
             $realtime, SHIFT_PERIOD_NS, CAPTURE_PERIOD_NS, FORCE_FRACTION, STROBE_FRACTION);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%10.1f ns  chain %0d: %0d flops, clocks %s, %0d shifts, copied %s", $realtime, chain,
               CHAIN_LENGTH[chain], chain_clocks[chain], shift_count[chain], copied_text(chain));

    // Hold the clocks low for half a shift period before the first rising edge
    #(SHIFT_PERIOD_NS / 2.0);

    // Every memory word and read register starts unknown, as on a tester
    forget_memories();
    if (mode == "generate") begin
      check_plan();
      if (errors == 0) begin
        $display("%10.1f ns  generating: every memory unknown at the start of each pattern", $realtime);
        generate_patterns();
        if (!$value$plusargs("output=%s", output_path))
          output_path = "capture_patterns.txt";
        write_patterns(output_path);
      end
    end else begin
      if (!$value$plusargs("order=%s", order_name))
        order_name = "file";
      if (!pattern_order(order_name, order, described))
        fail($sformatf("+order=%s names no order or pattern", order_name));
      if ($value$plusargs("results=%s", results_path)) begin
        results_file = $fopen(results_path, "w");
        if (results_file == 0)
          fail($sformatf("cannot write %s", results_path));
      end
      if (errors == 0) begin
        arm_fault();
        listed = "";
        foreach (order[index])
          listed = {listed, index == 0 ? "" : " ", $sformatf("%0d", patterns[order[index]].number)};
        $display("%10.1f ns  applying %0d patterns %s (%s), flops and memories unknown, no reset between patterns",
                 $realtime, order.size(), described, listed);
        apply_patterns(order);
      end
      if (results_file != 0)
        $fclose(results_file);
    end

    // Report each macro
    failed_macros = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_errors[macro] != 0) begin
        failed_macros++;
        $display("%10.1f ns  %s: %0d errors, %0d unloads differ, %0d reads unload the wrong word", $realtime,
                 MACRO_NAMES[macro], macro_errors[macro], unload_errors[macro], read_errors[macro]);
      end
    end
    $display("%10.1f ns  %0d patterns, %0d shift and %0d capture clocks, %0d write and %0d read checks passed",
             $realtime, mode == "generate" ? patterns.size() : order.size(), shift_clocks, capture_clocks,
             write_checks, read_checks);
    $display("%10.1f ns  %0d unloaded bits compared, %0d masked, %0d mismatches, %0d macros made unknown by an unknown access",
             $realtime, compared_bits, masked_bits, unload_mismatches, forgotten);
    if (failed_patterns.size() != 0) begin
      listed = "";
      foreach (failed_patterns[index])
        listed = {listed, index == 0 ? "" : " ", $sformatf("%0d", failed_patterns[index])};
      $display("%10.1f ns  failing patterns: %s", $realtime, listed);
    end

    if (expected_macro < 0)
      pass = errors == 0 && failed_macros == 0 && patterns.size() != 0;
    else
      pass = errors == 0 && failed_macros == 1 && macro_errors[expected_macro] != 0
             && read_errors[expected_macro] != 0;
    if (pass) begin
      $display("CAPTURE PASS: %0d pattern%s %s%s", mode == "generate" ? patterns.size() : order.size(),
               (mode == "generate" ? patterns.size() : order.size()) == 1 ? "" : "s",
               mode == "generate" ? "generated, every macro written and read" : described,
               expected_macro < 0 ? "" : $sformatf(", fault in %s seen in the unload", expected_name));
    end else begin
      if (expected_macro >= 0 && read_errors[expected_macro] == 0)
        $display("capture: fault in %s not seen in a read", expected_name);
      $error("capture: %0d errors, %0d macros failed", errors, failed_macros);
      $display("CAPTURE FAIL");
    end
    $finish;
  end

endmodule

`default_nettype wire
