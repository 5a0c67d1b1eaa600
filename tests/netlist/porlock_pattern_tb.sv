// Production scan patterns on the netlist

`timescale 1ns/1ps
`default_nettype none

module porlock_pattern_tb;

  localparam int INPUT_PORTS  = 18;
  localparam int OUTPUT_PORTS = 10;
  localparam int CLOCKS       = 3;
  localparam int INPUT_BITS   = 74;
  localparam int OUTPUT_BITS  = 111;
  localparam int REPORT_LIMIT = 5;
  localparam int PROGRESS     = 50000;

  // Port order of the drive and observe vectors, first port in the top bits
  localparam string INPUT_NAMES [INPUT_PORTS] = '{
    "apb_penable", "apb_psel", "apb_pwrite", "dot_tready", "pix_tlast", "pix_tuser", "pix_tvalid", "presetn",
    "rst_n", "scan_en", "tap_tdi", "tap_tms", "test_mode", "trst_n", "apb_paddr", "apb_pwdata", "pix_tdata",
    "scan_in"
  };
  localparam int INPUT_WIDTHS [INPUT_PORTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 12, 32, 8, 8};
  localparam string OUTPUT_NAMES [OUTPUT_PORTS] = '{
    "apb_pready", "apb_pslverr", "dot_tlast", "dot_tvalid", "pix_tready", "tap_tdo", "tap_tdo_en", "apb_prdata",
    "dot_tdata", "scan_out"
  };
  localparam int OUTPUT_WIDTHS [OUTPUT_PORTS] = '{1, 1, 1, 1, 1, 1, 1, 32, 64, 8};
  localparam string CLOCK_NAMES [CLOCKS] = '{"clk", "pclk", "tck"};

  logic [INPUT_BITS-1:0] drive  = 'x;
  logic [CLOCKS-1:0]     clocks = 'x;

  wire        clk;
  wire        pclk;
  wire        tck;
  wire        apb_penable;
  wire        apb_psel;
  wire        apb_pwrite;
  wire        dot_tready;
  wire        pix_tlast;
  wire        pix_tuser;
  wire        pix_tvalid;
  wire        presetn;
  wire        rst_n;
  wire        scan_en;
  wire        tap_tdi;
  wire        tap_tms;
  wire        test_mode;
  wire        trst_n;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [7:0]  pix_tdata;
  wire [7:0]  scan_in;

  wire        apb_pready;
  wire        apb_pslverr;
  wire        dot_tlast;
  wire        dot_tvalid;
  wire        pix_tready;
  wire        tap_tdo;
  wire        tap_tdo_en;
  wire [31:0] apb_prdata;
  wire [63:0] dot_tdata;
  wire [7:0]  scan_out;

  assign {clk, pclk, tck} = clocks;
  assign {apb_penable, apb_psel, apb_pwrite, dot_tready, pix_tlast, pix_tuser, pix_tvalid, presetn, rst_n, scan_en,
          tap_tdi, tap_tms, test_mode, trst_n, apb_paddr, apb_pwdata, pix_tdata, scan_in} = drive;

  wire [OUTPUT_BITS-1:0] observed = {apb_pready, apb_pslverr, dot_tlast, dot_tvalid, pix_tready, tap_tdo, tap_tdo_en,
                                     apb_prdata, dot_tdata, scan_out};

  // Connect every port by its name
  porlock dut (.*);

  // The fault run holds one cell pin from time 0
`ifdef PORLOCK_PATTERN_FAULT
  `include "porlock_pattern_fault.svh"
  initial
    force `PORLOCK_FAULT_SITE = `PORLOCK_FAULT_VALUE;
`endif

  // Bit positions of every port bit, by the name that the vector file uses
  int input_position  [string];
  int output_position [string];
  int clock_position  [string];

  // Columns of the vector file
  int    clock_slot  [$];
  int    input_slot  [$];
  int    output_slot [$];
  string output_names [$];

  // Timing of each waveform table
  real table_period [string];
  real table_rise   [string];
  real table_force  [string];
  real table_fall   [string];
  real table_strobe [string];

  int    fd;
  string vector_path;
  int    part;
  int    parts;
  int    first_pattern;
  int    last_pattern;
  int    expect_first;
  bit    expect_fail;
  int    stop_pattern;

  longint periods;
  longint compared;
  longint mismatches;
  int     first_mismatch_pattern;
  int     first_mismatch_period;
  int     last_seen_pattern;
  bit     stopped;
  bit     results_shown;

  function automatic void show_results();
    if (!results_shown)
      $display("results: periods %0d compared %0d mismatches %0d first_mismatch_pattern %0d", periods, compared,
               mismatches, first_mismatch_pattern);
    results_shown = 1'b1;
  endfunction

  task automatic finish_fail(input string message);
    $error("pattern: %s", message);
    show_results();
    $display("PATTERN FAIL: %s", message);
    $finish;
  endtask

  function automatic void name_ports(input string names [], input int widths [], input int total,
                                     ref int positions [string]);
    int offset;
    offset = total;
    foreach (names[port]) begin
      offset -= widths[port];
      for (int bit_index = 0; bit_index < widths[port]; bit_index++)
        positions[widths[port] == 1 ? names[port] : $sformatf("%s[%0d]", names[port], bit_index)] = offset + bit_index;
    end
  endfunction

  // Read one header word and check it
  task automatic expect_word(input string wanted);
    string word;
    if ($fscanf(fd, "%s", word) != 1 || word != wanted)
      finish_fail($sformatf("%s: header word %s expected, found '%s'", vector_path, wanted, word));
  endtask

  // Read the names of one column group and find each one's port bit
  task automatic read_columns(input string group, input int bits, ref int positions [string], ref int slots [$],
                              ref string names [$]);
    int    count;
    string name;
    bit    taken [int];
    expect_word(group);
    if ($fscanf(fd, "%d", count) != 1 || count != bits)
      finish_fail($sformatf("%s: %0d %s in the file, the testbench drives or reads %0d", vector_path, count, group,
                            bits));
    for (int column = 0; column < count; column++) begin
      if ($fscanf(fd, "%s", name) != 1)
        finish_fail($sformatf("%s: the list of %s ends early", vector_path, group));
      if (!positions.exists(name))
        finish_fail($sformatf("%s: %s %s is no port bit of the testbench", vector_path, group, name));
      if (taken.exists(positions[name]))
        finish_fail($sformatf("%s: %s %s is listed twice", vector_path, group, name));
      taken[positions[name]] = 1'b1;
      slots.push_back(positions[name]);
      names.push_back(name);
    end
  endtask

  task automatic read_header();
    string word;
    string source;
    string table_name;
    int    version;
    real   period_ns;
    real   rise_ns;
    real   force_ns;
    real   fall_ns;
    real   strobe_ns;
    string clock_names [$];
    string input_names [$];

    expect_word("porlock-vectors");
    if ($fscanf(fd, "%d", version) != 1 || version != 1)
      finish_fail($sformatf("%s: vector format %0d, the testbench reads 1", vector_path, version));
    expect_word("source");
    void'($fscanf(fd, "%s", source));
    expect_word("part");
    void'($fscanf(fd, "%d %d", part, parts));
    expect_word("patterns");
    if ($fscanf(fd, "%d %d", first_pattern, last_pattern) != 2)
      finish_fail($sformatf("%s: no pattern range", vector_path));

    // Take the times of each table, then the column names
    while ($fscanf(fd, "%s", word) == 1 && word == "table") begin
      if ($fscanf(fd, "%s %f %f %f %f %f", table_name, period_ns, rise_ns, force_ns, fall_ns, strobe_ns) != 6)
        finish_fail($sformatf("%s: table line unreadable", vector_path));
      if (!(rise_ns == 0.0 && force_ns > rise_ns && fall_ns > force_ns && strobe_ns > fall_ns && period_ns > strobe_ns))
        finish_fail($sformatf("%s: table %s times out of order", vector_path, table_name));
      table_period[table_name] = period_ns;
      table_rise[table_name]   = rise_ns;
      table_force[table_name]  = force_ns;
      table_fall[table_name]   = fall_ns;
      table_strobe[table_name] = strobe_ns;
      $display("%10.1f ns  table %s: period %0.1f ns, clocks rise at %0.1f and fall at %0.1f, inputs at %0.1f, strobe at %0.1f",
               $realtime, table_name, period_ns, rise_ns, fall_ns, force_ns, strobe_ns);
    end
    if (word != "clocks")
      finish_fail($sformatf("%s: clocks expected after the tables, found '%s'", vector_path, word));
    if (table_period.num() == 0)
      finish_fail($sformatf("%s: no waveform table", vector_path));
    void'($fscanf(fd, "%d", version));
    if (version != CLOCKS)
      finish_fail($sformatf("%s: %0d clocks in the file, the testbench drives %0d", vector_path, version, CLOCKS));
    for (int column = 0; column < CLOCKS; column++) begin
      void'($fscanf(fd, "%s", word));
      if (!clock_position.exists(word))
        finish_fail($sformatf("%s: clock %s is no clock port", vector_path, word));
      clock_slot.push_back(clock_position[word]);
      clock_names.push_back(word);
    end
    read_columns("inputs", INPUT_BITS, input_position, input_slot, input_names);
    read_columns("outputs", OUTPUT_BITS, output_position, output_slot, output_names);
    expect_word("periods");
  endtask

  // Compare every expected bit that is not X at the strobe
  task automatic strobe_outputs(input int period, input int pattern, input string expected);
    logic got;
    logic want;
    for (int column = 0; column < OUTPUT_BITS; column++) begin
      if (expected[column] == "X")
        continue;
      want = expected[column] == "1";
      got  = observed[output_slot[column]];
      compared++;
      if (got !== want) begin
        mismatches++;
        if (first_mismatch_pattern == 0) begin
          first_mismatch_pattern = pattern;
          first_mismatch_period  = period;
        end
        if (mismatches <= REPORT_LIMIT)
          $display("%10.1f ns  mismatch: period %0d, pattern %0d, %s expected %s, got %b", $realtime, period, pattern,
                   output_names[column], expected[column], got);
      end
    end
  endtask

  // Apply one tester period as its table times it
  task automatic run_period(input string table_name, input int period, input int pattern, input string clock_text,
                            input string input_text, input string output_text);
    for (int column = 0; column < CLOCKS; column++)
      clocks[clock_slot[column]] = clock_text[column] != "0";
    #(table_force[table_name]);
    for (int column = 0; column < INPUT_BITS; column++)
      drive[input_slot[column]] = input_text[column] == "1";
    #(table_fall[table_name] - table_force[table_name]);
    for (int column = 0; column < CLOCKS; column++)
      if (clock_text[column] == "P")
        clocks[clock_slot[column]] = 1'b0;
    #(table_strobe[table_name] - table_fall[table_name]);
    strobe_outputs(period, pattern, output_text);
    #(table_period[table_name] - table_strobe[table_name]);
  endtask

  // Check one period line before it is applied
  function automatic string line_problem(input string table_name, input string clock_text, input string input_text,
                                         input string output_text);
    if (!table_period.exists(table_name))
      return $sformatf("table %s is not in the header", table_name);
    if (clock_text.len() != CLOCKS || input_text.len() != INPUT_BITS || output_text.len() != OUTPUT_BITS)
      return $sformatf("%0d clock, %0d input and %0d output characters", clock_text.len(), input_text.len(),
                       output_text.len());
    foreach (clock_text[column])
      if (!(clock_text[column] inside {"0", "1", "P"}))
        return $sformatf("clock character %s", clock_text.substr(column, column));
    foreach (input_text[column])
      if (!(input_text[column] inside {"0", "1"}))
        return $sformatf("input character %s", input_text.substr(column, column));
    foreach (output_text[column])
      if (!(output_text[column] inside {"0", "1", "X"}))
        return $sformatf("output character %s", output_text.substr(column, column));
    return "";
  endfunction

  initial begin
    string  word;
    string  clock_text;
    string  input_text;
    string  output_text;
    string  problem;
    string  fault_name;
    int     period;
    int     pattern;
    longint end_periods;
    longint end_compared;
    int     code;

    name_ports(INPUT_NAMES, INPUT_WIDTHS, INPUT_BITS, input_position);
    name_ports(OUTPUT_NAMES, OUTPUT_WIDTHS, OUTPUT_BITS, output_position);
    foreach (CLOCK_NAMES[column])
      clock_position[CLOCK_NAMES[column]] = CLOCKS - 1 - column;

    // Read the options and the header
    if (!$value$plusargs("vectors=%s", vector_path))
      finish_fail("no vector file given (+vectors)");
    expect_fail = $value$plusargs("expect_first=%d", expect_first);
    if (!$value$plusargs("stop_pattern=%d", stop_pattern))
      stop_pattern = 0;
    if (expect_fail && expect_first < 1)
      finish_fail($sformatf("first detecting pattern %0d, it must be 1 or more (+expect_first)", expect_first));
    fd = $fopen(vector_path, "r");
    if (fd == 0)
      finish_fail($sformatf("cannot open %s", vector_path));
    read_header();
    if (expect_fail && !(expect_first >= first_pattern && expect_first <= last_pattern))
      finish_fail($sformatf("pattern %0d is not in this part, patterns %0d to %0d", expect_first, first_pattern,
                            last_pattern));
    if (stop_pattern != 0 && !(stop_pattern >= first_pattern && stop_pattern <= last_pattern))
      finish_fail($sformatf("stop pattern %0d is not in this part, patterns %0d to %0d", stop_pattern, first_pattern,
                            last_pattern));
    fault_name = "none";
`ifdef PORLOCK_PATTERN_FAULT
    fault_name = `PORLOCK_FAULT_NAME;
`endif
    $display("%10.1f ns  %s: part %0d of %0d, patterns %0d to %0d%s", $realtime, vector_path, part, parts,
             first_pattern, last_pattern, stop_pattern > 0 ? $sformatf(", stopping after pattern %0d", stop_pattern) : "");
    $display("%10.1f ns  fault: %s", $realtime, fault_name);
    if (expect_fail)
      $display("%10.1f ns  expecting a mismatch, first detecting pattern %0d", $realtime, expect_first);

    // Apply every period until the end line or the stop pattern
    forever begin
      code = $fscanf(fd, "%s", word);
      if (code != 1)
        finish_fail($sformatf("%s ends after %0d periods without its end line", vector_path, periods));
      if (word == "end") begin
        if ($fscanf(fd, "%d %d", end_periods, end_compared) != 2)
          finish_fail($sformatf("%s: end line unreadable", vector_path));
        break;
      end
      code = $fscanf(fd, "%d %d %s %s %s", period, pattern, clock_text, input_text, output_text);
      if (code != 5)
        finish_fail($sformatf("%s: period line %0d unreadable", vector_path, periods + 1));
      problem = line_problem(word, clock_text, input_text, output_text);
      if (problem != "")
        finish_fail($sformatf("%s: period %0d: %s", vector_path, period, problem));
      if (stop_pattern > 0 && pattern > stop_pattern) begin
        stopped = 1'b1;
        break;
      end
      run_period(word, period, pattern, clock_text, input_text, output_text);
      periods++;
      last_seen_pattern = pattern;
      if (periods % PROGRESS == 0)
        $display("%10.1f ns  %0d periods, pattern %0d of %0d to %0d, %0d bits compared, %0d mismatches", $realtime,
                 periods, pattern, first_pattern, last_pattern, compared, mismatches);
    end
    $fclose(fd);

    // Give the verdict
    show_results();
    if (!stopped && (periods != end_periods || compared != end_compared))
      finish_fail($sformatf("%0d periods and %0d bits compared, the end line gives %0d and %0d", periods, compared,
                            end_periods, end_compared));
    if (compared == 0)
      finish_fail("no bit compared");
    if (!expect_fail) begin
      if (mismatches != 0)
        finish_fail($sformatf("%0d mismatches of %0d bits compared in %0d periods, the first in pattern %0d, period %0d",
                              mismatches, compared, periods, first_mismatch_pattern, first_mismatch_period));
      $display("PATTERN PASS: patterns %0d to %0d, %0d periods, %0d bits compared, 0 mismatches", first_pattern,
               stopped ? stop_pattern : last_pattern, periods, compared);
    end else begin
      if (mismatches == 0)
        finish_fail($sformatf("no mismatch in %0d bits compared up to pattern %0d, expected the first in pattern %0d",
                              compared, last_seen_pattern, expect_first));
      if (first_mismatch_pattern != expect_first)
        finish_fail($sformatf("first mismatch in pattern %0d (period %0d), expected in pattern %0d",
                              first_mismatch_pattern, first_mismatch_period, expect_first));
      $display("PATTERN PASS: fault seen first in pattern %0d (period %0d) as expected, %0d mismatches in %0d bits compared",
               first_mismatch_pattern, first_mismatch_period, mismatches, compared);
    end
    $finish;
  end

endmodule

`default_nettype wire
