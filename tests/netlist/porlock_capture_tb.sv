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

module porlock_capture_tb;

  localparam real CLOCK_PERIOD_NS = 20.0;
  localparam real HALF_PERIOD_NS  = CLOCK_PERIOD_NS / 2.0;
  localparam int  MACROS          = 12;
  localparam int  STREAM_LIMIT    = 1 << 18;
  localparam int  CODEBOOK_LIMIT  = 4096;
  localparam int  CONFIG_LIMIT    = 1024;
  localparam int  REPORT_LIMIT    = 5;

  localparam string MACRO_NAMES [MACROS] = '{
    "lb0", "lb1", "lb2", "lb3", "drb0", "drb1", "drb2", "drb3", "cb0", "cb1", "vb0", "vb1"
  };
  localparam int ADDRESS_BITS [MACROS] = '{9, 9, 9, 9, 8, 8, 8, 8, 9, 9, 8, 8};
  localparam int DATA_BITS    [MACROS] = '{32, 32, 32, 32, 48, 48, 48, 48, 64, 64, 32, 32};

  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_COMMIT        = 12'h008;
  localparam logic [11:0] REG_LOAD_CODEWORD = 12'h040;
  localparam logic [11:0] REG_LOAD_COLUMN   = 12'h044;
  localparam logic [11:0] REG_LOAD_CMD      = 12'h048;
  localparam logic [11:0] REG_LOAD_RESULT   = 12'h04C;

  // One source drives all three clocks, in the functional run as in capture
  logic test_clock = 1'b0;
  wire  clk        = test_clock;
  wire  pclk       = test_clock;
  wire  tck        = test_clock;

  logic rst_n     = 1'b1;
  logic presetn   = 1'b1;
  logic trst_n    = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  logic [7:0] pix_tdata  = '0;
  logic       pix_tvalid = 1'b0;
  logic       pix_tuser  = 1'b0;
  logic       pix_tlast  = 1'b0;
  logic       dot_tready = 1'b1;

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

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        pix_tready;
  wire [63:0] dot_tdata;
  wire        dot_tvalid;
  wire        dot_tlast;

  porlock dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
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

  `include "porlock_netlist_host.svh"
  `include "porlock_capture_flops.svh"

  always #(HALF_PERIOD_NS) test_clock = !test_clock;

  wire [MACROS-1:0] macro_men = `PORLOCK_MACRO_PIN(A_MEN);
  wire [MACROS-1:0] macro_wen = `PORLOCK_MACRO_PIN(A_WEN);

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

  // Make every memory word and read register unknown, as at power-up on a tester
  task automatic clear_memories();
    for (int address = 0; address < 512; address++) begin
      dut.\lb0.g_512x32.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\lb1.g_512x32.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\lb2.g_512x32.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\lb3.g_512x32.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\cb0.g_512x64.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\cb1.g_512x64.u_macro .`CAPTURE_CORE.memory[address] = 'x;
    end
    for (int address = 0; address < 256; address++) begin
      dut.\drb0.g_256x48.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\drb1.g_256x48.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\drb2.g_256x48.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\drb3.g_256x48.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\vb0.g_256x32.u_macro .`CAPTURE_CORE.memory[address] = 'x;
      dut.\vb1.g_256x32.u_macro .`CAPTURE_CORE.memory[address] = 'x;
    end
    dut.\lb0.g_512x32.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\lb1.g_512x32.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\lb2.g_512x32.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\lb3.g_512x32.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\drb0.g_256x48.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\drb1.g_256x48.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\drb2.g_256x48.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\drb3.g_256x48.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\cb0.g_512x64.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\cb1.g_512x64.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\vb0.g_256x32.u_macro .`CAPTURE_CORE.dr_r = 'x;
    dut.\vb1.g_256x32.u_macro .`CAPTURE_CORE.dr_r = 'x;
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

  // Functional accesses seen at the macro pins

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

  typedef struct {
    int          snapshot;
    int          cycle;
    int          macro;
    bit          write;
    logic [8:0]  address;
    logic [63:0] data;
  } access;

  chain_state snapshots[$];
  input_state snapshot_inputs[$];
  int         snapshot_unknown[$];
  access      accesses[$];

  // Index into accesses of the first write, the first write of other data,
  // and the first read of each address
  int first_write  [MACROS][int];
  int other_write  [MACROS][int];
  int first_read   [MACROS][int];

  bit recording;
  int functional_cycles;
  int skipped_accesses;

  function automatic input_state current_inputs();
    input_state inputs;
    inputs.pix_tdata   = pix_tdata;
    inputs.pix_tvalid  = pix_tvalid;
    inputs.pix_tuser   = pix_tuser;
    inputs.pix_tlast   = pix_tlast;
    inputs.dot_tready  = dot_tready;
    inputs.apb_paddr   = apb_paddr;
    inputs.apb_psel    = apb_psel;
    inputs.apb_penable = apb_penable;
    inputs.apb_pwrite  = apb_pwrite;
    inputs.apb_pwdata  = apb_pwdata;
    inputs.tap_tms     = tap_tms;
    inputs.tap_tdi     = tap_tdi;
    return inputs;
  endfunction

  task automatic apply_inputs(input input_state inputs);
    pix_tdata   <= inputs.pix_tdata;
    pix_tvalid  <= inputs.pix_tvalid;
    pix_tuser   <= inputs.pix_tuser;
    pix_tlast   <= inputs.pix_tlast;
    dot_tready  <= inputs.dot_tready;
    apb_paddr   <= inputs.apb_paddr;
    apb_psel    <= inputs.apb_psel;
    apb_penable <= inputs.apb_penable;
    apb_pwrite  <= inputs.apb_pwrite;
    apb_pwdata  <= inputs.apb_pwdata;
    tap_tms     <= inputs.tap_tms;
    tap_tdi     <= inputs.tap_tdi;
  endtask

  function automatic int count_unknown(input chain_state state);
    int unknown;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if ($isunknown(state[chain][position]))
          unknown++;
    return unknown;
  endfunction

  // Record the state before every first access of its kind to an address.
  // Inputs change on falling edges, so half a cycle later the pins hold what
  // the macro samples at the next rising edge.
  always @(posedge test_clock)
    if (recording)
      functional_cycles++;

  always @(negedge test_clock) begin
    if (recording) begin
      #(HALF_PERIOD_NS / 2.0);
      sample_accesses();
    end
  end

  task automatic sample_accesses();
    int          snapshot;
    logic [8:0]  address;
    logic [63:0] data;
    bit          wanted;
    int          role;
    chain_state  state;
    access       seen;

    snapshot = -1;
    if (rst_n !== 1'b1 || presetn !== 1'b1 || trst_n !== 1'b1)
      return;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_men[macro] !== 1'b1)
        continue;
      address = macro_address(macro);
      data    = macro_din(macro);
      if ($isunknown(macro_wen[macro]) || $isunknown(address) || (macro_wen[macro] && $isunknown(data))) begin
        skipped_accesses++;
        continue;
      end
      wanted = 1'b0;
      role   = 0;
      if (macro_wen[macro]) begin
        if (!first_write[macro].exists(address)) begin
          wanted = 1'b1;
          role   = 1;
        end else if (!other_write[macro].exists(address) && accesses[first_write[macro][address]].data !== data) begin
          wanted = 1'b1;
          role   = 2;
        end
      end else if (!first_read[macro].exists(address)) begin
        wanted = 1'b1;
        role   = 3;
      end
      if (!wanted)
        continue;
      if (snapshot < 0) begin
        read_flops(state);
        snapshots.push_back(state);
        snapshot_inputs.push_back(current_inputs());
        snapshot_unknown.push_back(count_unknown(state));
        snapshot = snapshots.size() - 1;
      end
      seen.snapshot = snapshot;
      seen.cycle    = functional_cycles;
      seen.macro    = macro;
      seen.write    = macro_wen[macro];
      seen.address  = address;
      seen.data     = macro_wen[macro] ? data : '0;
      accesses.push_back(seen);
      case (role)
        1: first_write[macro][address] = accesses.size() - 1;
        2: other_write[macro][address] = accesses.size() - 1;
        default: first_read[macro][address] = accesses.size() - 1;
      endcase
    end
  endtask

  // Choice of patterns for one macro

  typedef struct {
    bit found;
    int read;
    int write;
    int neighbours;
    int neighbour [9];
  } plan;

  plan plans [MACROS];

  // Pick a write at A ^ (1 << bit) whose data differs from the given data
  function automatic int neighbour_write(input int macro, input int address, input logic [63:0] data);
    if (first_write[macro].exists(address) && accesses[first_write[macro][address]].data !== data)
      return first_write[macro][address];
    if (other_write[macro].exists(address) && accesses[other_write[macro][address]].data !== data)
      return other_write[macro][address];
    return -1;
  endfunction

  // Take the read address whose write has the most neighbour writes, so that
  // a stuck address bit lets a neighbour overwrite the word before the read.
  // Among those, a word other than zero also shows a read that never happened.
  function automatic plan plan_macro(input int macro);
    plan best;
    plan trial;
    int  writes [2];
    int  address;
    best.found      = 1'b0;
    best.neighbours = -1;
    if (first_read[macro].first(address)) do begin
      writes[0] = first_write[macro].exists(address) ? first_write[macro][address] : -1;
      writes[1] = other_write[macro].exists(address) ? other_write[macro][address] : -1;
      foreach (writes[choice]) begin
        if (writes[choice] < 0)
          continue;
        trial.found      = 1'b1;
        trial.read       = first_read[macro][address];
        trial.write      = writes[choice];
        trial.neighbours = 0;
        for (int address_bit = 0; address_bit < 9; address_bit++) begin
          trial.neighbour[address_bit] = -1;
          if (address_bit < ADDRESS_BITS[macro]) begin
            trial.neighbour[address_bit] = neighbour_write(macro, address ^ (1 << address_bit),
                                                           accesses[writes[choice]].data);
            if (trial.neighbour[address_bit] >= 0)
              trial.neighbours++;
          end
        end
        if (trial.neighbours > best.neighbours
            || (trial.neighbours == best.neighbours && accesses[best.write].data == '0
                && accesses[trial.write].data != '0))
          best = trial;
      end
    end while (first_read[macro].next(address));
    return best;
  endfunction

  function automatic int complete_macros();
    int complete;
    complete = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      plans[macro] = plan_macro(macro);
      if (plans[macro].found && plans[macro].neighbours == ADDRESS_BITS[macro]
          && accesses[plans[macro].write].data != '0)
        complete++;
    end
    return complete;
  endfunction

  // Host access

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_paddr   <= address;
    apb_pwrite  <= 1'b1;
    apb_pwdata  <= data;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    @(negedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // Case files

  logic [15:0] stream_words   [STREAM_LIMIT];
  logic [43:0] config_words   [CONFIG_LIMIT];
  logic [31:0] codebook_words [CODEBOOK_LIMIT];

  // Send one beat from a falling edge, and hold it until pix_tready is seen
  // just before a rising edge
  task automatic send_beat(input logic [15:0] word);
    bit taken;
    pix_tdata  <= word[7:0];
    pix_tuser  <= word[9];
    pix_tlast  <= word[8];
    pix_tvalid <= 1'b1;
    do begin
      #(HALF_PERIOD_NS - 1.0);
      taken = pix_tready === 1'b1;
      @(negedge clk);
    end while (!taken);
    pix_tvalid <= 1'b0;
  endtask

  int errors;
  int macro_errors  [MACROS];
  int unload_errors [MACROS];

  task automatic fail(input string message);
    $display("%10.1f ns  ERROR %s", $realtime, message);
    errors++;
  endtask

  task automatic fail_macro(input int macro, input string message);
    $display("%10.1f ns  ERROR %s: %s", $realtime, MACRO_NAMES[macro], message);
    macro_errors[macro]++;
  endtask

  // Functional run

  string case_folder;
  int    cycle_limit;
  int    load_limit;

  task automatic functional_run();
    logic [31:0] data;
    logic        error;
    int          polls;
    int          config_count;
    int          codebook_count;
    int          loads;
    int          beats;

    $readmemh({case_folder, "/config.memh"}, config_words);
    $readmemh({case_folder, "/codebook.memh"}, codebook_words);
    $readmemh({case_folder, "/stream.memh"}, stream_words);
    config_count   = int'(config_words[0]);
    codebook_count = int'(codebook_words[0]);
    if ($isunknown(config_words[0]) || $isunknown(codebook_words[0]) || $isunknown(stream_words[0])) begin
      fail($sformatf("case %s: unreadable config.memh, codebook.memh or stream.memh", case_folder));
      return;
    end
    $display("%10.1f ns  functional run on case %s: %0d register writes, %0d codebook entries", $realtime,
             case_folder, config_count, codebook_count);

    // Reset all three domains
    @(negedge clk);
    rst_n   <= 1'b0;
    presetn <= 1'b0;
    trst_n  <= 1'b0;
    repeat (16)
      @(negedge clk);
    rst_n   <= 1'b1;
    presetn <= 1'b1;
    trst_n  <= 1'b1;
    recording = 1'b1;
    $display("%10.1f ns  resets released, recording macro accesses", $realtime);

    // Wait for the clear of the macros
    polls = 0;
    do begin
      apb_read(REG_STATUS, data, error);
      polls++;
    end while (data[6] !== 1'b1 && polls < 400);
    $display("%10.1f ns  STATUS %h after %0d reads", $realtime, data, polls);
    if (data[6] !== 1'b1) begin
      fail("clk domain not ready after the clear");
      return;
    end

    // Configure with decoding still disabled, load the codebook, then enable
    for (int index = 1; index <= config_count; index++)
      if (config_words[index][43:32] != REG_CTRL && config_words[index][43:32] != REG_COMMIT)
        apb_write(config_words[index][43:32], config_words[index][31:0]);
    loads = codebook_count < load_limit ? codebook_count : load_limit;
    for (int index = 1; index <= loads; index++) begin
      apb_write(REG_LOAD_CODEWORD, {14'h0, codebook_words[index][29:12]});
      apb_write(REG_LOAD_COLUMN, {20'h0, codebook_words[index][11:0]});
      apb_write(REG_LOAD_CMD, 32'd1);
      polls = 0;
      do begin
        apb_read(REG_LOAD_RESULT, data, error);
        polls++;
      end while (data[0] !== 1'b0 && polls < 200);
      if (data[0] !== 1'b0)
        fail($sformatf("codebook entry %0d still loading", index));
    end
    $display("%10.1f ns  %0d codebook entries loaded, last result %h", $realtime, loads, data);
    apb_write(REG_CTRL, 32'd1);
    apb_write(REG_COMMIT, 32'd1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, data, error);
      polls++;
    end while (data[0] !== 1'b1 && polls < 200);
    $display("%10.1f ns  STATUS %h, decoding %s", $realtime, data, data[0] === 1'b1 ? "enabled" : "not enabled");

    // Stream pixels
    beats = 0;
    @(negedge clk);
    for (int index = 0; index < STREAM_LIMIT; index++) begin
      if (stream_words[index] === 16'hC000 || $isunknown(stream_words[index]))
        break;
      if (stream_words[index][15]) begin
        repeat (stream_words[index][14:0])
          @(negedge clk);
      end else begin
        send_beat(stream_words[index]);
        beats++;
        if (beats % 5000 == 0)
          $display("%10.1f ns  %0d pixels sent, %0d clk cycles", $realtime, beats, functional_cycles);
      end
    end
    $display("%10.1f ns  stream ended after %0d pixels", $realtime, beats);
    forever
      @(negedge clk);
  endtask

  // Stop the functional run once every macro has a read of an address written
  // with a word other than zero and all neighbour writes, or at the cycle limit
  task automatic watch_coverage();
    int complete;
    forever begin
      repeat (500)
        @(negedge clk);
      complete = complete_macros();
      if (functional_cycles % 5000 < 500)
        $display("%10.1f ns  %0d clk cycles, %0d accesses recorded in %0d states, %0d of %0d macros complete",
                 $realtime, functional_cycles, accesses.size(), snapshots.size(), complete, MACROS);
      if (complete == MACROS || functional_cycles >= cycle_limit)
        return;
    end
  endtask

  // Capture patterns

  typedef struct {
    int    macro;
    int    access;
    int    captures;
    string role;
  } pattern;

  pattern patterns[$];
  int     pattern_file;
  int     shift_clocks;
  int     capture_clocks;

  function automatic chain_state known_state(input chain_state state);
    chain_state known;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LONGEST; position++)
        known[chain][position] = state[chain][position] === 1'b1;
    return known;
  endfunction

  // Shift one state in while the previous one comes out. Inputs change on the
  // falling edge and scan_out is read half a cycle later. The first bit out
  // is the last flop of each chain, and the first bit in ends there. The
  // flops are read before the first shift edge, which gives the captured
  // state that the unload must show.
  task automatic shift_chains(input chain_state load, output chain_state captured, output chain_state unload);
    int in_position;
    int out_position;
    unload = '{default: 'x};
    scan_en <= 1'b1;
    for (int clock = 0; clock < LONGEST; clock++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        in_position = LONGEST - 1 - clock;
        scan_in[chain] <= in_position < CHAIN_LENGTH[chain] ? load[chain][in_position] : 1'b0;
      end
      #(HALF_PERIOD_NS / 2.0);
      if (clock == 0)
        read_flops(captured);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_position = CHAIN_LENGTH[chain] - 1 - clock;
        if (out_position >= 0)
          unload[chain][out_position] = scan_out[chain];
      end
      @(negedge test_clock);
      shift_clocks++;
    end
  endtask

  task automatic write_bits(input chain_state state, input int chain, input bit mask);
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
      if (mask)
        $fwrite(pattern_file, "%0d", !$isunknown(state[chain][position]));
      else
        $fwrite(pattern_file, "%0d", state[chain][position] === 1'b1);
    $fwrite(pattern_file, "\n");
  endtask

  function automatic string hex_word(input int macro, input logic [63:0] word);
    return DATA_BITS[macro] == 64 ? $sformatf("%016h", word) :
           DATA_BITS[macro] == 48 ? $sformatf("%012h", word[47:0]) : $sformatf("%08h", word[31:0]);
  endfunction

  task automatic write_pattern_file(input int number, input pattern entry, input chain_state load,
                                    input chain_state captured);
    access      seen;
    input_state inputs;
    if (pattern_file == 0)
      return;
    seen   = accesses[entry.access];
    inputs = snapshot_inputs[seen.snapshot];
    $fdisplay(pattern_file, "pattern %0d %s %s address %03h data %s captures %0d", number, MACRO_NAMES[entry.macro],
              entry.role, seen.address, seen.write ? hex_word(entry.macro, seen.data) : "-", entry.captures);
    $fdisplay(pattern_file, "inputs pix_tdata %02h pix_tvalid %0b pix_tuser %0b pix_tlast %0b dot_tready %0b apb_paddr %03h apb_psel %0b apb_penable %0b apb_pwrite %0b apb_pwdata %08h tap_tms %0b tap_tdi %0b",
              inputs.pix_tdata, inputs.pix_tvalid, inputs.pix_tuser, inputs.pix_tlast, inputs.dot_tready,
              inputs.apb_paddr, inputs.apb_psel, inputs.apb_penable, inputs.apb_pwrite, inputs.apb_pwdata,
              inputs.tap_tms, inputs.tap_tdi);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(pattern_file, "load %0d ", chain);
      write_bits(load, chain, 1'b0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(pattern_file, "expect %0d ", chain);
      write_bits(captured, chain, 1'b0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(pattern_file, "mask %0d ", chain);
      write_bits(captured, chain, 1'b1);
    end
  endtask

  // Compare an unloaded state with the flops after capture, and a read
  // pattern's data register with the word its write put into the macro
  int unload_mismatches;
  int read_checks;
  int write_checks;

  task automatic check_unload(input int number, input pattern entry, input chain_state captured,
                              input chain_state unload, input logic [63:0] model_word);
    int          mismatches;
    logic        observed;
    logic [63:0] word;
    mismatches = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (unload[chain][position] !== captured[chain][position]) begin
          if (mismatches < REPORT_LIMIT)
            fail($sformatf("pattern %0d: chain %0d position %0d unloads %b, captured %b", number, chain, position,
                           unload[chain][position], captured[chain][position]));
          mismatches++;
        end
    unload_mismatches += mismatches;
    if (entry.role != "read")
      return;
    word = accesses[plans[entry.macro].write].data;
    for (int data_bit = 0; data_bit < DATA_BITS[entry.macro]; data_bit++) begin
      observed = unload[read_data_chain[entry.macro][data_bit]][read_data_position[entry.macro][data_bit]];
      if (observed !== word[data_bit]) begin
        fail_macro(entry.macro, $sformatf("pattern %0d: read of %03h unloads bit %0d as %b, written %s, memory holds %s",
                                          number, accesses[entry.access].address, data_bit, observed,
                                          hex_word(entry.macro, word), hex_word(entry.macro, model_word)));
        unload_errors[entry.macro]++;
        return;
      end
    end
    read_checks++;
    $display("%10.1f ns  pattern %0d: %s read of %03h unloads %s as written", $realtime, number,
             MACRO_NAMES[entry.macro], accesses[entry.access].address, hex_word(entry.macro, word));
  endtask

  task automatic run_patterns();
    chain_state  load;
    chain_state  loaded;
    chain_state  captured;
    chain_state  unload;
    chain_state  previous_load;
    pattern      entry;
    pattern      previous_entry;
    access       seen;
    logic [63:0] model_word;
    logic [63:0] previous_word;
    logic [63:0] word;
    logic [8:0]  pin_address;
    logic [63:0] pin_data;
    int          mismatches;

    @(negedge test_clock);
    for (int number = 0; number <= patterns.size(); number++) begin
      if (number < patterns.size()) begin
        entry = patterns[number];
        seen  = accesses[entry.access];
        load  = known_state(snapshots[seen.snapshot]);
      end else begin
        load = '{default: '0};
      end
      shift_chains(load, captured, unload);
      if (number > 0) begin
        write_pattern_file(number - 1, previous_entry, previous_load, captured);
        check_unload(number - 1, previous_entry, captured, unload, previous_word);
      end
      if (number == patterns.size())
        break;

      // Check the loaded state and the pins it gives
      scan_en <= 1'b0;
      apply_inputs(snapshot_inputs[seen.snapshot]);
      #(HALF_PERIOD_NS / 2.0);
      read_flops(loaded);
      mismatches = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
          if (loaded[chain][position] !== load[chain][position])
            mismatches++;
      if (mismatches != 0)
        fail($sformatf("pattern %0d: %0d flops differ from the load", number, mismatches));
      pin_address = macro_address(entry.macro);
      pin_data    = macro_din(entry.macro);
      if (macro_men[entry.macro] !== 1'b1 || macro_wen[entry.macro] !== seen.write || pin_address !== seen.address
          || (seen.write && pin_data !== seen.data))
        fail($sformatf("pattern %0d: %s pins A_MEN %b A_WEN %b A_ADDR %03h A_DIN %h, recorded %s of %03h", number,
                       MACRO_NAMES[entry.macro], macro_men[entry.macro], macro_wen[entry.macro], pin_address,
                       pin_data, seen.write ? "a write" : "a read", seen.address));
      model_word = memory_word(entry.macro, seen.address);

      // Capture, and check a write in the memory model
      for (int pulse = 0; pulse < entry.captures; pulse++) begin
        @(negedge test_clock);
        capture_clocks++;
      end
      if (seen.write) begin
        word = memory_word(entry.macro, seen.address);
        if (word !== seen.data) begin
          fail_macro(entry.macro, $sformatf("pattern %0d: %s of %03h left %s in the memory, written %s", number,
                                            entry.role, seen.address, hex_word(entry.macro, word),
                                            hex_word(entry.macro, seen.data)));
        end else begin
          write_checks++;
          $display("%10.1f ns  pattern %0d: %s %s of %03h holds %s", $realtime, number, MACRO_NAMES[entry.macro],
                   entry.role, seen.address, hex_word(entry.macro, word));
        end
      end
      previous_load  = load;
      previous_entry = entry;
      previous_word  = model_word;
    end
  endtask

  // Test sequence

  initial begin
    string pattern_path;
    string expected_name;
    int    expected_macro;
    int    failed_macros;
    int    missed;
    int    partial;
    int    pass;

    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/workload";
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 100000;
    if (!$value$plusargs("codebook_loads=%d", load_limit))
      load_limit = 64;
    expected_macro = -1;
    if ($value$plusargs("expect_fail=%s", expected_name)) begin
      expected_macro = macro_index(expected_name);
      if (expected_macro < 0) begin
        $error("capture: +expect_fail=%s names no macro", expected_name);
        $display("CAPTURE FAIL");
        $finish;
      end
    end
    if (CHAINS != 8) begin
      $error("capture: %0d chains in the flop list, 8 scan ports", CHAINS);
      $display("CAPTURE FAIL");
      $finish;
    end
    place_read_data();
    for (int macro = 0; macro < MACROS; macro++)
      if (read_data_flops[macro] != DATA_BITS[macro])
        fail($sformatf("%s: %0d read data flops in the chains, %0d bits", MACRO_NAMES[macro], read_data_flops[macro],
                       DATA_BITS[macro]));
    $display("%10.1f ns  capture patterns, clk, pclk and tck from one %0.1f ns source, %0d chains of up to %0d flops, expecting %s",
             $realtime, CLOCK_PERIOD_NS, CHAINS, LONGEST,
             expected_macro < 0 ? "every macro to pass" : $sformatf("a fail of %s alone", expected_name));

    // Record the functional accesses
    fork
      functional_run();
      watch_coverage();
    join_any
    disable fork;
    recording = 1'b0;
    void'(complete_macros());
    $display("%10.1f ns  functional run stopped after %0d clk cycles: %0d accesses in %0d states, %0d skipped with unknown pins",
             $realtime, functional_cycles, accesses.size(), snapshots.size(), skipped_accesses);

    // Lay out the patterns: the write, the writes of its neighbours, the read
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!plans[macro].found)
        continue;
      patterns.push_back('{macro, plans[macro].write, 1, "write"});
      for (int address_bit = 0; address_bit < ADDRESS_BITS[macro]; address_bit++)
        if (plans[macro].neighbour[address_bit] >= 0)
          patterns.push_back('{macro, plans[macro].neighbour[address_bit], 1, $sformatf("neighbour%0d", address_bit)});
      patterns.push_back('{macro, plans[macro].read, 2, "read"});
      $display("%10.1f ns  %s: write %s at %03h from cycle %0d, read from cycle %0d, %0d of %0d address bits with a neighbour write, %0d and %0d unknown flops loaded as 0",
               $realtime, MACRO_NAMES[macro], hex_word(macro, accesses[plans[macro].write].data),
               accesses[plans[macro].write].address, accesses[plans[macro].write].cycle,
               accesses[plans[macro].read].cycle, plans[macro].neighbours, ADDRESS_BITS[macro],
               snapshot_unknown[accesses[plans[macro].write].snapshot],
               snapshot_unknown[accesses[plans[macro].read].snapshot]);
    end

    if (!$value$plusargs("patterns=%s", pattern_path))
      pattern_path = "capture_patterns.txt";
    pattern_file = $fopen(pattern_path, "w");
    if (pattern_file == 0)
      fail($sformatf("cannot write %s", pattern_path));
    else begin
      $fdisplay(pattern_file, "chains %0d", CHAINS);
      for (int chain = 0; chain < CHAINS; chain++)
        $fdisplay(pattern_file, "chain %0d length %0d", chain, CHAIN_LENGTH[chain]);
      $fdisplay(pattern_file, "patterns %0d", patterns.size());
    end

    // Apply the patterns in capture mode
    @(negedge test_clock);
    test_mode  <= 1'b1;
    scan_en    <= 1'b1;
    pix_tvalid <= 1'b0;
    apb_psel   <= 1'b0;
    apb_penable <= 1'b0;
    @(negedge test_clock);
    clear_memories();
    arm_fault();
    $display("%10.1f ns  test_mode 1, memories unknown, applying %0d patterns", $realtime, patterns.size());
    run_patterns();
    if (pattern_file != 0) begin
      $fclose(pattern_file);
      $display("%10.1f ns  %0d patterns written to %s", $realtime, patterns.size(), pattern_path);
    end

    // Report each macro
    missed        = 0;
    partial       = 0;
    failed_macros = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!plans[macro].found) begin
        $display("%10.1f ns  MISS %s: no functional read of a written address in %0d clk cycles", $realtime,
                 MACRO_NAMES[macro], functional_cycles);
        missed++;
        continue;
      end
      if (plans[macro].neighbours != ADDRESS_BITS[macro]) begin
        $display("%10.1f ns  MISS %s: %0d of %0d address bits have no neighbour write", $realtime, MACRO_NAMES[macro],
                 ADDRESS_BITS[macro] - plans[macro].neighbours, ADDRESS_BITS[macro]);
        partial++;
      end
      if (macro_errors[macro] != 0)
        failed_macros++;
      $display("%10.1f ns  %s: %s, %0d of %0d address bits", $realtime, MACRO_NAMES[macro],
               macro_errors[macro] == 0 ? "written and read" : $sformatf("%0d errors", macro_errors[macro]),
               plans[macro].neighbours, ADDRESS_BITS[macro]);
    end
    $display("%10.1f ns  %0d patterns, %0d shift and %0d capture clocks, %0d write and %0d read checks passed, %0d unload mismatches",
             $realtime, patterns.size(), shift_clocks, capture_clocks, write_checks, read_checks, unload_mismatches);

    if (expected_macro < 0)
      pass = errors == 0 && missed == 0 && partial == 0 && failed_macros == 0;
    else
      pass = errors == 0 && missed == 0 && partial == 0 && failed_macros == 1 && unload_errors[expected_macro] != 0;
    if (pass) begin
      $display("CAPTURE PASS: %0d macros written and read through the functional port%s, %0d patterns", MACROS,
               expected_macro < 0 ? "" : $sformatf(", fault in %s seen in the unload", expected_name),
               patterns.size());
    end else begin
      if (missed != 0 || partial != 0)
        $display("capture: %0d macros not covered, %0d with address bits not covered", missed, partial);
      if (expected_macro >= 0 && unload_errors[expected_macro] == 0)
        $display("capture: fault in %s not seen in the unload", expected_name);
      $error("capture: %0d errors, %0d macros failed, %0d not covered, %0d in part", errors, failed_macros, missed,
             partial);
      $display("CAPTURE FAIL");
    end
    $finish;
  end

endmodule

`default_nettype wire
