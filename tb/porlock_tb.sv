// Porlock top-level testbench

module porlock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import porlock_tb_pkg::*;

  localparam int STREAM_LIMIT = 1 << 22;
  localparam int EXPECTED_LIMIT = 1 << 18;
  localparam int CODEBOOK_LIMIT = 4096;
  localparam int CONFIG_LIMIT = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int CLEAR_CYCLES = 512;
  localparam int PIXEL_OPEN_EDGES = 3;
  localparam int DOT_OPEN_EDGES = 5;
  localparam int PREADY_LOW_EDGES = 2;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;

  logic [7:0] pix_tdata = 8'h00;
  logic pix_tvalid = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tlast = 1'b0;
  wire pix_tready;

  wire [63:0] dot_tdata;
  wire dot_tvalid;
  wire dot_tlast;
  logic dot_tready = 1'b0;

  logic [11:0] apb_paddr = 12'h000;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  wire tap_tdo_en;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  porlock dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .tck (tck),
    .trst_n (trst_n),
    .pix_tdata (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tuser (pix_tuser),
    .pix_tlast (pix_tlast),
    .pix_tready (pix_tready),
    .dot_tdata (dot_tdata),
    .dot_tvalid (dot_tvalid),
    .dot_tlast (dot_tlast),
    .dot_tready (dot_tready),
    .apb_paddr (apb_paddr),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tms (tap_tms),
    .tap_tdi (tap_tdi),
    .tap_tdo (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period_ns = 8.51;

  // Drive the clocks from odd start offsets, so that their edges never line up
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #1.37;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.11;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #7.93;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Case contents
  string case_files[4] = '{"stream.memh", "config.memh", "codebook.memh", "expected.memh"};
  logic [15:0] stream_words [STREAM_LIMIT];
  logic [43:0] config_words [CONFIG_LIMIT];
  logic [43:0] later_words [CONFIG_LIMIT];
  logic [31:0] codebook_words [CODEBOOK_LIMIT];
  logic [31:0] result_words [CODEBOOK_LIMIT];
  logic [63:0] expected_words [EXPECTED_LIMIT];

  int stream_end = 0;
  int stream_beats = 0;
  int config_count = 0;
  int later_count = 0;
  int later_frame = -1;
  int codebook_count = 0;
  int expected_count = 0;
  bit have_results = 1'b0;
  bit case_enable = 1'b0;
  int frame_starts = 0;
  int first_frame_start = -1;
  int last_frame_start = 0;
  int first_frame_last_line = -1;
  int first_frame_dots = 0;
  int frame_start_words[$];
  int line_beats = 0;
  int expected_successes = 0;

  // Output state
  int expected_next = 0;
  int trailers_seen = 0;
  logic [63:0] last_trailer = 64'h0;
  logic [4:0] trailer_error_union = 5'h0;
  realtime last_record_time = 0.0;
  realtime last_trailer_time = 0.0;
  bit reset_checks_on = 1'b0;
  bit output_checks_on = 1'b0;
  bit stalled = 1'b0;
  logic [63:0] stalled_data = 64'h0;
  logic stalled_last = 1'b0;

  // Progress and verdict
  int error_count = 0;
  longint cycle_count = 0;
  bit finished = 1'b0;

  task automatic note(string message);
    if (!finished) $display("%12.1f ns  %s", $realtime, message);
  endtask

  // Print the verdict once. The simulator may finish the current time step, so later messages are muted.
  task automatic finish_run();
    if (finished) return;
    $display("FIGURE cycles %0d", cycle_count);
    note($sformatf("%0d records compared, %0d frames, %0d errors", expected_next, trailers_seen, error_count));
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  endtask

  task automatic fail(string message);
    if (finished) return;
    error_count++;
    $display("%12.1f ns  ERROR: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      note("too many errors, stopping");
      finish_run();
    end
  endtask

  // Read the case files
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_count(string path, logic [63:0] word, int limit, output int count);
    count = 0;
    if ($isunknown(word) || word >= 64'(limit)) fail($sformatf("%s: bad count in word 0", path));
    else count = int'(word);
  endtask

  task automatic read_case();
    string folder;
    int line_start;
    int last_line_start;
    logic [15:0] word;

    folder = {case_root, "/", case_name, "/"};
    note($sformatf("reading case %s", folder));
    foreach (case_files[index]) begin
      if (!file_exists({folder, case_files[index]})) begin
        fail($sformatf("missing case file %s%s", folder, case_files[index]));
        finish_run();
      end
    end

    // Find frames and lines
    $readmemh({folder, "stream.memh"}, stream_words);
    stream_end = -1;
    line_start = -1;
    last_line_start = -1;
    for (int index = 0; index < STREAM_LIMIT; index++) begin
      word = stream_words[index];
      if ($isunknown(word)) begin
        fail($sformatf("stream.memh: unreadable word %0d", index));
        break;
      end
      if (word == 16'hC000) begin
        stream_end = index;
        break;
      end
      if (word[15:14] == 2'b11) begin
        fail($sformatf("stream.memh: word %0d (%04h) is neither a beat nor a gap", index, word));
        break;
      end
      if (word[15] == 1'b0) begin
        stream_beats++;
        if (word[9]) begin
          frame_starts++;
          frame_start_words.push_back(index);
          if (frame_starts == 1) first_frame_start = index;
          if (frame_starts == 2) first_frame_last_line = last_line_start;
          last_frame_start = index;
          line_start = index;
        end
        if (line_start < 0) line_start = index;
        if (word[8]) begin
          if (line_beats == 0) line_beats = index - line_start + 1;
          last_line_start = line_start;
          line_start = -1;
        end
      end
    end
    if (stream_end < 0) begin
      fail("stream.memh: no end word (C000) within the stream limit");
      finish_run();
    end
    if (frame_starts < 2) first_frame_last_line = last_line_start;
    if (first_frame_start < 0) first_frame_start = 0;
    if (first_frame_last_line < first_frame_start) first_frame_last_line = first_frame_start;
    if (line_beats == 0) line_beats = 64;

    // Read the register writes
    $readmemh({folder, "config.memh"}, config_words);
    read_count("config.memh", 64'(config_words[0]), CONFIG_LIMIT, config_count);
    for (int index = 1; index <= config_count; index++) begin
      if ($isunknown(config_words[index])) fail($sformatf("config.memh: unreadable word %0d", index));
      else if (config_words[index][43:32] == REG_CTRL) case_enable = config_words[index][0];
    end

    // Read the second configuration and the frame it applies from
    if (file_exists({folder, "config2.memh"})) begin
      $readmemh({folder, "config2.memh"}, later_words);
      read_count("config2.memh", 64'(later_words[0]), CONFIG_LIMIT, later_count);
      if (later_count < 2 || $isunknown(later_words[1]) || later_words[1] < 1 || later_words[1] >= 44'(frame_starts))
        fail("config2.memh: word 1 is not a frame of the stream after frame 0, or no writes follow");
      else later_frame = int'(later_words[1]);
      for (int index = 2; index <= later_count; index++)
        if ($isunknown(later_words[index])) fail($sformatf("config2.memh: unreadable word %0d", index));
    end

    // Read the codebook
    $readmemh({folder, "codebook.memh"}, codebook_words);
    read_count("codebook.memh", 64'(codebook_words[0]), CODEBOOK_LIMIT, codebook_count);
    have_results = file_exists({folder, "load_results.memh"});
    if (have_results) begin
      $readmemh({folder, "load_results.memh"}, result_words);
      if (result_words[0] !== 32'(codebook_count)) fail("load_results.memh: count differs from codebook.memh");
    end
    for (int index = 1; index <= codebook_count; index++) begin
      if ($isunknown(codebook_words[index])) fail($sformatf("codebook.memh: unreadable word %0d", index));
      if (!have_results || result_words[index][2:0] == RESULT_SUCCESS) expected_successes++;
    end

    // Read the expected records
    $readmemh({folder, "expected.memh"}, expected_words);
    read_count("expected.memh", expected_words[0], EXPECTED_LIMIT, expected_count);
    for (int index = 1; index <= expected_count; index++) begin
      if ($isunknown(expected_words[index])) fail($sformatf("expected.memh: unreadable word %0d", index));
    end
    while (first_frame_dots < expected_count && expected_words[first_frame_dots + 1][63] == 1'b0) first_frame_dots++;

    note($sformatf("case: %0d beats in %0d words, %0d frame starts, %0d-beat lines, %0d register writes, %0d codebook entries, %0d records to compare",
                   stream_beats, stream_end, frame_starts, line_beats, config_count, codebook_count, expected_count));
    if (later_frame > 0) note($sformatf("case: %0d more register writes apply from frame %0d", later_count - 1, later_frame));
  endtask

  // Compare one record
  task automatic take_record(logic [63:0] data, logic last);
    logic [63:0] expected;
    last_record_time = $realtime;
    if (data[63] === 1'b1) begin
      trailers_seen++;
      last_trailer = data;
      last_trailer_time = $realtime;
      trailer_error_union |= trailer_errors(data);
    end
    if (expected_next >= expected_count) begin
      fail($sformatf("extra record after the %0d expected: %016h %s", expected_count, data, record_text(data)));
      return;
    end
    expected = expected_words[expected_next + 1];
    if (data !== expected) begin
      fail($sformatf("record %0d mismatch", expected_next));
      $display("    expected %016h %s", expected, record_text(expected));
      $display("    received %016h %s", data, record_text(data));
    end
    if (last !== expected[63]) fail($sformatf("record %0d: dot_tlast is %b on a record of type %b", expected_next, last, expected[63]));
    expected_next++;
    if (data[63] === 1'b1) note($sformatf("%s, %0d of %0d records compared", record_text(data), expected_next, expected_count));
  endtask

  // Restart the comparison
  task automatic restart_output(bit expect_again);
    expected_next = expect_again ? 0 : expected_count;
    trailers_seen = 0;
    trailer_error_union = 5'h0;
  endtask

  // Follow rst_n and the clear after it
  int reset_edges = 0;
  int release_edges = 0;
  bit ports_closed = 1'b0;
  bit dot_closed = 1'b0;
  bit ready_shown_low = 1'b0;

  function automatic string reset_phase();
    if (rst_n !== 1'b1) return $sformatf("on clk edge %0d after rst_n fell", reset_edges);
    return $sformatf("%0d clk cycles after rst_n release, before the clear has finished", release_edges);
  endfunction

  // Check the clk ports
  always @(posedge clk) begin
    cycle_count++;

    // Count edges from each change of rst_n
    if (rst_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 1) ready_shown_low = 1'b0;
      if (reset_edges > PIXEL_OPEN_EDGES) ports_closed = 1'b1;
      if (reset_edges > DOT_OPEN_EDGES) dot_closed = 1'b1;
    end else begin
      reset_edges = 0;
      release_edges++;
    end

    // Open the ports when pix_tready returns after release
    if (ports_closed && rst_n === 1'b1 && pix_tready === 1'b1) begin
      ports_closed = 1'b0;
      dot_closed = 1'b0;
      if (reset_checks_on && release_edges < CLEAR_CYCLES)
        fail($sformatf("pix_tready rose %0d clk cycles after rst_n release, before the clear could finish", release_edges));
      else note($sformatf("pix_tready high again %0d clk cycles after rst_n release", release_edges));
    end

    // Allow transfers on the first edges after rst_n falls, as the assertion is synchronized
    if (reset_checks_on && ports_closed) begin
      if (pix_tready !== 1'b0) fail($sformatf("pix_tready is %b %s", pix_tready, reset_phase()));
      if (dot_closed && dot_tvalid !== 1'b0) fail($sformatf("dot_tvalid is %b %s", dot_tvalid, reset_phase()));
      if (!dot_closed && dot_tvalid === 1'b1 && dot_tready === 1'b1) take_record(dot_tdata, dot_tlast);
      stalled = 1'b0;
    end else if (output_checks_on) begin
      if ($isunknown(dot_tvalid) || $isunknown(pix_tready)) fail("dot_tvalid or pix_tready is unknown");
      if (stalled && dot_tvalid !== 1'b1 && rst_n === 1'b1) fail("dot_tvalid fell before the record was accepted");
      else if (stalled && (dot_tdata !== stalled_data || dot_tlast !== stalled_last)) fail("dot_tdata or dot_tlast changed while dot_tready was low");
      if (dot_tvalid === 1'b1 && dot_tready === 1'b1) take_record(dot_tdata, dot_tlast);
      stalled = dot_tvalid === 1'b1 && dot_tready !== 1'b1;
      stalled_data = dot_tdata;
      stalled_last = dot_tlast;
    end
  end

  // Count offered and accepted pixels
  bit count_pixels = 1'b0;
  longint valid_cycles = 0;
  longint accepted_pixels = 0;
  realtime first_accept_time = 0.0;
  longint input_wait_cycles = 0;

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready !== 1'b1) input_wait_cycles++;
    if (count_pixels && pix_tvalid) begin
      valid_cycles++;
      if (pix_tready === 1'b1) begin
        if (accepted_pixels == 0) first_accept_time = $realtime;
        accepted_pixels++;
      end
    end
  end

  // Check apb_pready in reset and on the first edges after release, which the synchronizer still holds
  int preset_release_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) preset_release_edges = 0;
    else if (preset_release_edges <= PREADY_LOW_EDGES) preset_release_edges++;
    if (reset_checks_on && presetn !== 1'b1 && apb_pready !== 1'b0) fail("apb_pready is high while presetn is asserted");
    if (reset_checks_on && presetn === 1'b1 && preset_release_edges <= PREADY_LOW_EDGES && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b on pclk edge %0d after presetn release", apb_pready, preset_release_edges));
  end

  // Check every STATUS read around rst_n. Bit 6 may still read 1 just after assertion, because it crosses by handshake.
  always @(posedge pclk) begin
    if (reset_checks_on && presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1
        && apb_pwrite === 1'b0 && apb_paddr == REG_STATUS) begin
      if (apb_prdata[STATUS_READY] === 1'b0) begin
        if (rst_n !== 1'b1) ready_shown_low = 1'b1;
      end else if (rst_n !== 1'b1) begin
        if (ready_shown_low) fail("STATUS bit 6 reads 1 again while rst_n is asserted");
      end else if (release_edges < CLEAR_CYCLES) begin
        fail($sformatf("STATUS bit 6 reads 1 %0d clk cycles after rst_n release, before the clear could finish", release_edges));
      end else if (ports_closed) begin
        ports_closed = 1'b0;
        dot_closed = 1'b0;
        note($sformatf("STATUS shows the clear finished %0d clk cycles after rst_n release", release_edges));
      end
    end
  end

  // Follow the TAP controller
  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] tap_instruction = IR_IDCODE;
  bit tap_enable_known = 1'b0;

  always @(negedge tck) begin
    tap_enable_known = reset_checks_on && trst_n === 1'b1;
  end

  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_instruction <= IR_IDCODE;
    end else begin
      if (tap_enable_known && tap_tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("tap_tdo_en is %b in %s", tap_tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  // Drive dot_tready
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  logic [31:0] ready_random = 32'h0;

  always @(negedge clk) begin
    ready_random = xorshift(ready_random);
    if (ready_hold_low) dot_tready <= 1'b0;
    else if (ready_percent >= 100) dot_tready <= 1'b1;
    else dot_tready <= (ready_random % 100) < ready_percent;
  end

  // Run one APB transfer
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit release_reset,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    if (release_reset) presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("APB access to %03h not completed after %0d cycles", address, waited));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error)) fail($sformatf("apb_pslverr is unknown on an access to %03h", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1'b1, address, data, 1'b0, ignored, error);
    if (error !== 1'b0) fail($sformatf("APB write of %08h to %03h got PSLVERR", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read of %03h got PSLVERR", address));
    if ($isunknown(data)) fail($sformatf("APB read of %03h returned %08h", address, data));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] ignored;
    logic error;
    apb_transfer(write, address, data, 1'b0, ignored, error);
    if (error !== 1'b1) fail($sformatf("%s: no PSLVERR on the %s of %03h", what, write ? "write" : "read", address));
  endtask

  task automatic wait_status(int bit_index, logic value, real timeout_ns, string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      apb_read(REG_STATUS, status);
      if (status[bit_index] === value) return;
      if ($realtime > deadline) begin
        fail($sformatf("time-out: STATUS bit %0d did not become %b (%s), STATUS %08h", bit_index, value, what, status));
        return;
      end
      repeat (4) @(posedge pclk);
    end
  endtask

  task automatic wait_commit_taken();
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + 20_000.0;
    forever begin
      apb_read(REG_COMMIT, value);
      if (value[0] === 1'b0) return;
      if ($realtime > deadline) begin
        fail("time-out: COMMIT still reads 1");
        return;
      end
    end
  endtask

  task automatic set_enable(bit enable, real timeout_ns);
    note($sformatf("%s decoding", enable ? "enabling" : "disabling"));
    apb_write(REG_CTRL, 32'(enable));
    apb_write(REG_COMMIT, 32'd1);
    wait_commit_taken();
    wait_status(STATUS_ENABLED, enable, timeout_ns, "effective enable");
  endtask

  task automatic apply_case_config();
    note($sformatf("writing %0d registers of the case", config_count));
    for (int index = 1; index <= config_count; index++) apb_write(config_words[index][43:32], config_words[index][31:0]);
    wait_commit_taken();
    wait_status(STATUS_ENABLED, case_enable, 20_000.0, "enable after the case's commit");
  endtask

  // Load codebook entries
  int most_moves = 0;

  task automatic wait_load(output logic [31:0] result);
    realtime deadline;
    deadline = $realtime + 200_000.0;
    forever begin
      apb_read(REG_LOAD_RESULT, result);
      if (result[0] === 1'b0) return;
      if ($realtime > deadline) begin
        fail("time-out: LOAD_RESULT still busy");
        return;
      end
    end
  endtask

  task automatic start_load(int index);
    apb_write(REG_LOAD_CODEWORD, {14'h0, codebook_words[index][29:12]});
    apb_write(REG_LOAD_COLUMN, {20'h0, codebook_words[index][11:0]});
    apb_write(REG_LOAD_CMD, LOAD_INSERT);
  endtask

  function automatic logic [2:0] expected_result(int index);
    return have_results ? result_words[index][2:0] : RESULT_SUCCESS;
  endfunction

  task automatic load_entry(int index, output logic [2:0] code);
    logic [31:0] result;
    start_load(index);
    wait_load(result);
    code = result[3:1];
    if (int'(result[15:8]) > most_moves) most_moves = int'(result[15:8]);
  endtask

  task automatic load_codebook(int first, int last);
    logic [2:0] code;
    int wrong;
    wrong = 0;
    most_moves = 0;
    note($sformatf("loading codebook entries %0d to %0d", first, last));
    for (int index = first; index <= last; index++) begin
      load_entry(index, code);
      if (code !== expected_result(index)) begin
        wrong++;
        fail($sformatf("codebook entry %0d (codeword %05h): LOAD_RESULT %0d, expected %0d",
                       index, codebook_words[index][29:12], code, expected_result(index)));
      end
    end
    note($sformatf("loaded %0d entries, %0d results differ, at most %0d relocation moves", last - first + 1, wrong, most_moves));
  endtask

  task automatic clear_codebook();
    logic [31:0] result;
    note("clearing the codebook");
    apb_write(REG_LOAD_CMD, LOAD_CLEAR);
    wait_load(result);
    if (result[3:1] === RESULT_REFUSED) fail("the clear command was refused");
    check_codebook_empty("after a clear");
  endtask

  task automatic check_codebook_empty(string when);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[STATUS_CODEBOOK_EMPTY] !== 1'b1) fail($sformatf("STATUS does not show an empty codebook %s", when));
    apb_expect(REG_CODEBOOK_COUNT, 32'h0, {"CODEBOOK_COUNT ", when});
  endtask

  // Step the TAP once
  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Scan IR or DR from Run-Test/Idle
  task automatic tap_scan(bit instruction, int width, logic [31:0] data_in, output logic [31:0] data_out, output realtime capture_time);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_time = $realtime;
    data_out = 32'h0;
    for (int index = 0; index < width; index++) begin
      tap_step(index == width - 1, data_in[index], tdo);
      if ($isunknown(tdo)) fail($sformatf("tap_tdo is unknown in shift bit %0d", index));
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction_select(logic [3:0] code);
    logic [31:0] captured;
    realtime ignored;
    if (tap_instruction === code) return;
    tap_scan(1'b1, 4, {28'h0, code}, captured, ignored);
    if (captured[1:0] !== 2'b01) fail($sformatf("Capture-IR gave %04b, expected xx01", captured[3:0]));
    tap_instruction = code;
  endtask

  // Read IDCODE from Test-Logic-Reset
  task automatic tap_check_idcode(string when);
    logic [31:0] value;
    logic tdo;
    realtime ignored;
    tap_step(1'b0, 1'b0, tdo);
    tap_scan(1'b0, 32, 32'h0, value, ignored);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE %s reads %08h, expected %08h", when, value, IDCODE_VALUE));
    else note($sformatf("IDCODE %s reads %08h", when, value));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [31:0] value;
    realtime ignored;
    tap_instruction_select(code);
    tap_scan(1'b0, 8, 32'hB3, value, ignored);
    if (value[7:0] !== 8'h66) fail($sformatf("BYPASS with instruction %04b shifted out %02h, expected 66", code, value[7:0]));
  endtask

  // Release trst_n in the high phase. A TAP that releases its reset on the falling edge must then obey the next rising edge.
  task automatic release_trst();
    @(posedge tck);
    #(TCK_PERIOD_NS / 5.0);
    trst_n = 1'b1;
  endtask

  task automatic mbist_start();
    logic [31:0] ignored;
    realtime unused;
    tap_instruction_select(IR_MBIST_START);
    tap_scan(1'b0, 1, 32'h1, ignored, unused);
  endtask

  task automatic mbist_status(output logic [31:0] status, output realtime capture_time);
    tap_instruction_select(IR_MBIST_STATUS);
    tap_scan(1'b0, 32, 32'h0, status, capture_time);
  endtask

  // Play stream words
  int stream_position = 0;
  bit stream_abort = 1'b0;
  int gap_percent = 0;
  logic [31:0] gap_random = 32'h0;

  task automatic stream_play(int first, int last);
    logic [15:0] word;
    if (first >= last) return;
    note($sformatf("streaming words %0d to %0d", first, last - 1));
    for (int index = first; index < last && !stream_abort; index++) begin
      stream_position = index;
      word = stream_words[index];
      if (word[15] == 1'b0) begin
        gap_random = xorshift(gap_random);
        if (gap_percent > 0 && (gap_random % 100) < gap_percent) begin
          @(negedge clk);
          pix_tvalid = 1'b0;
          repeat (1 + gap_random[9:8]) @(posedge clk);
        end
        @(negedge clk);
        pix_tvalid = 1'b1;
        pix_tuser = word[9];
        pix_tlast = word[8];
        pix_tdata = word[7:0];
        do @(posedge clk); while (pix_tready !== 1'b1 && !stream_abort);
      end else if (word[14] == 1'b0 && word[13:0] != 0) begin
        @(negedge clk);
        pix_tvalid = 1'b0;
        for (int count = 0; count < int'(word[13:0]) && !stream_abort; count++) @(posedge clk);
      end else if (word[14] == 1'b1) begin
        break;
      end
    end
    if (!stream_abort) begin
      @(negedge clk);
      pix_tvalid = 1'b0;
      pix_tuser = 1'b0;
      pix_tlast = 1'b0;
      stream_position = last;
    end
  endtask

  // Offer start-of-frame pixels. A dropped pixel with pix_tuser set cannot count towards a long frame.
  bit dummy_on = 1'b0;
  bit dummy_running = 1'b0;
  realtime dummy_accept_times[$];

  task automatic offer_dummy_pixels();
    dummy_running = 1'b1;
    while (dummy_on) begin
      @(negedge clk);
      pix_tvalid = 1'b1;
      pix_tuser = 1'b1;
      pix_tlast = 1'b0;
      pix_tdata = 8'h00;
      @(posedge clk);
      if (pix_tready === 1'b1) dummy_accept_times.push_back($realtime);
    end
    @(negedge clk);
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    dummy_running = 1'b0;
  endtask

  task automatic start_dummy_pixels();
    dummy_accept_times.delete();
    dummy_on = 1'b1;
    fork
      offer_dummy_pixels();
    join_none
    wait (dummy_running);
  endtask

  task automatic stop_dummy_pixels();
    dummy_on = 1'b0;
    wait (!dummy_running);
  endtask

  // Hold dot_tready low
  int hold_start = -1;
  int hold_cycles = 0;

  initial begin
    int stalled_cycles;
    wait (hold_start >= 0 && stream_position >= hold_start);
    note($sformatf("holding dot_tready low for %0d cycles across the frame end", hold_cycles));
    ready_hold_low = 1'b1;
    stalled_cycles = 0;
    repeat (hold_cycles) begin
      @(posedge clk);
      if (pix_tvalid && pix_tready !== 1'b1) stalled_cycles++;
    end
    ready_hold_low = 1'b0;
    note($sformatf("dot_tready released, the pixel input waited %0d cycles meanwhile", stalled_cycles));
  end

  // Reset and prepare
  realtime rst_assert_time = 0.0;
  realtime rst_release_time = 0.0;

  task automatic power_on();
    note("power-on reset");
    #300.0;
    reset_checks_on = 1'b1;
    #100.0;
    fork
      begin
        release_trst();
        tap_check_idcode("from the first tck edge after trst_n");
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        @(negedge clk);
        rst_n = 1'b1;
        rst_release_time = $realtime;
        output_checks_on = 1'b1;
      end
    join
  endtask

  task automatic wait_ready(string when);
    wait_status(STATUS_READY, 1'b1, 30_000.0, when);
  endtask

  // Assert rst_n and return once the ports must have closed, so that records taken meanwhile still count
  task automatic assert_rst();
    @(negedge clk);
    rst_n = 1'b0;
    rst_assert_time = $realtime;
    repeat (DOT_OPEN_EDGES) @(posedge clk);
    @(negedge clk);
  endtask

  // Hold rst_n until STATUS shows it, because the status crosses by handshake, then release it
  task automatic release_rst_after(int cycles);
    wait_status(STATUS_READY, 1'b0, 4_000.0, "clk domain shown in reset");
    while ($realtime < rst_assert_time + cycles * clk_period_ns) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_release_time = $realtime;
  endtask

  task automatic prepare(int last_entry);
    power_on();
    wait_ready("after power-on");
    check_codebook_empty("after reset");
    if (last_entry > 0) load_codebook(1, last_entry);
    apply_case_config();
  endtask

  // Wait for the output
  function automatic real record_timeout_ns();
    return 2_000_000.0 + 400.0 * clk_period_ns * real'(expected_count);
  endfunction

  task automatic wait_records(int count, string what);
    realtime deadline;
    deadline = $realtime + record_timeout_ns();
    while (expected_next < count) begin
      @(posedge clk);
      if ($realtime > deadline) begin
        fail($sformatf("time-out: %0d of %0d records arrived (%s)", expected_next, count, what));
        return;
      end
    end
  endtask

  task automatic finish_stream();
    wait_records(expected_count, "end of the case");
    repeat (3000) @(posedge clk);
    note($sformatf("%0d of %0d records of the case compared", expected_next, expected_count));
  endtask

  // Check the frame counters
  task automatic check_counters(bit check_errors);
    logic [31:0] value;
    note("checking the frame counters");
    apb_expect(REG_FRAME_COUNT, 32'(trailers_seen), "FRAME_COUNT");
    if (trailers_seen > 0) begin
      apb_expect(REG_LAST_DOTS, {17'h0, last_trailer[62:48]}, "LAST_DOTS");
      apb_expect(REG_LAST_DECODED, {17'h0, last_trailer[47:33]}, "LAST_DECODED");
      apb_expect(REG_LAST_FLAGGED, {17'h0, last_trailer[32:18]}, "LAST_FLAGGED");
    end
    if (check_errors) begin
      apb_read(REG_ERRORS, value);
      if ((value[4:0] & trailer_error_union) !== trailer_error_union || value[31:5] !== 0)
        fail($sformatf("ERRORS reads %08h, the trailers showed %05b", value, trailer_error_union));
      apb_read(REG_DROPPED_PEAKS, value);
      if (trailer_error_union[4] && value == 0) fail("DROPPED_PEAKS is zero, a trailer showed dropped peaks");
      apb_write(REG_ERRORS, 32'h1F);
      apb_expect(REG_ERRORS, 32'h0, "ERRORS after writing ones");
    end
  endtask

  // Check the configuration registers
  task automatic check_reset_values(string when);
    apb_expect(REG_CTRL, 32'd0, when);
    apb_expect(REG_COMMIT, 32'd0, when);
    apb_expect(REG_FRAME_LINES, 32'd800, when);
    apb_expect(REG_LINE_PIXELS, 32'd1280, when);
    apb_expect(REG_PEAK_THRESHOLD, 32'd64, when);
    apb_expect(REG_BACKGROUND, 32'd16, when);
    apb_expect(REG_SYMBOL_THRESHOLDS, 32'h000C_0804, when);
    apb_expect(REG_PITCH, 32'd160, when);
    apb_expect(REG_ACCEPT, 32'd32, when);
    apb_expect(REG_LINK_LAG, 32'd2, when);
  endtask

  task automatic write_and_expect(logic [11:0] address, logic [31:0] data, logic [31:0] value);
    apb_write(address, data);
    apb_expect(address, value, $sformatf("after writing %08h", data));
  endtask

  task automatic check_register_rules();
    note("checking register clamps and refused accesses");

    // Check clamps and masks
    write_and_expect(REG_FRAME_LINES, 32'd3, 32'd5);
    write_and_expect(REG_FRAME_LINES, 32'd1025, 32'd1024);
    write_and_expect(REG_FRAME_LINES, 32'd100, 32'd100);
    write_and_expect(REG_LINE_PIXELS, 32'd63, 32'd64);
    write_and_expect(REG_LINE_PIXELS, 32'd2000, 32'd1280);
    write_and_expect(REG_LINE_PIXELS, 32'd100, 32'd96);
    write_and_expect(REG_PITCH, 32'd127, 32'd128);
    write_and_expect(REG_PITCH, 32'h3FF, 32'd511);
    write_and_expect(REG_PITCH, 32'd300, 32'd300);
    write_and_expect(REG_LINK_LAG, 32'd0, 32'd1);
    write_and_expect(REG_LINK_LAG, 32'd3, 32'd3);
    write_and_expect(REG_PEAK_THRESHOLD, 32'h1FF, 32'hFF);
    write_and_expect(REG_BACKGROUND, 32'hABC, 32'hBC);
    write_and_expect(REG_ACCEPT, 32'hFF, 32'h3F);
    write_and_expect(REG_SYMBOL_THRESHOLDS, 32'hFFFF_FFFF, 32'h001F_1F1F);
    write_and_expect(REG_CTRL, 32'hFFFF_FFFE, 32'h0);

    // Check refused accesses
    apb_expect_error(1'b0, 12'h030, 32'h0, "unlisted offset");
    apb_expect_error(1'b1, 12'h030, 32'h1, "unlisted offset");
    apb_expect_error(1'b0, 12'hFFC, 32'h0, "unlisted offset");
    apb_expect_error(1'b1, REG_ID, 32'h0, "read-only register");
    apb_expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, "read-only register");
    apb_expect_error(1'b1, REG_LOAD_RESULT, 32'hFFFF_FFFF, "read-only register");
    apb_expect_error(1'b1, REG_FRAME_COUNT, 32'h0, "read-only register");
    apb_expect(REG_ID, ID_VALUE, "ID after a refused write");

    // Restore the reset values, which the case's writes assume
    apb_write(REG_CTRL, 32'd0);
    apb_write(REG_FRAME_LINES, 32'd800);
    apb_write(REG_LINE_PIXELS, 32'd1280);
    apb_write(REG_PEAK_THRESHOLD, 32'd64);
    apb_write(REG_BACKGROUND, 32'd16);
    apb_write(REG_SYMBOL_THRESHOLDS, 32'h000C_0804);
    apb_write(REG_PITCH, 32'd160);
    apb_write(REG_ACCEPT, 32'd32);
    apb_write(REG_LINK_LAG, 32'd2);
    check_reset_values("after restoring");
  endtask

  // Poll MBIST_STATUS
  realtime mbist_first_running = 0.0;
  realtime mbist_last_running = 0.0;

  task automatic mbist_wait_done(output logic [31:0] status);
    realtime capture_time;
    realtime deadline;
    logic [31:0] register_status;
    deadline = $realtime + 2.0 * clk_period_ns * MBIST_CYCLE_LIMIT;
    forever begin
      mbist_status(status, capture_time);
      if (status[MBIST_DONE] === 1'b1) return;
      if (status[MBIST_RUNNING] === 1'b1) begin
        if (mbist_first_running == 0.0) begin
          mbist_first_running = capture_time;
          apb_read(REG_STATUS, register_status);
          if (register_status[STATUS_MBIST_RUNNING] !== 1'b1) fail("STATUS does not show MBIST running");
        end
        mbist_last_running = capture_time;
      end
      if ($realtime > deadline) begin
        fail($sformatf("time-out: MBIST not done, MBIST_STATUS %08h", status));
        return;
      end
    end
  endtask

  task automatic mbist_run(string when);
    logic [31:0] status;
    logic [31:0] register_status;
    realtime margin;
    realtime first_early;
    int too_early;
    note($sformatf("running MBIST %s", when));
    mbist_first_running = 0.0;
    mbist_last_running = 0.0;
    start_dummy_pixels();
    mbist_start();
    mbist_wait_done(status);

    // Check that the clear after the run had finished before Done
    apb_read(REG_STATUS, register_status);
    if (register_status[STATUS_READY] !== 1'b1 || register_status[STATUS_CODEBOOK_EMPTY] !== 1'b1)
      fail($sformatf("STATUS %08h right after MBIST_STATUS showed done, before the clear after the run had finished", register_status));
    note($sformatf("MBIST_STATUS %08h", status));
    if (status[MBIST_PASS] !== 1'b1 || status[MBIST_REFUSED] !== 1'b0 || status[27:16] !== 12'h0)
      fail($sformatf("MBIST did not pass: MBIST_STATUS %08h", status));
    if (status[15:0] < MBIST_MARCH_CYCLES || status[15:0] >= MBIST_CYCLE_LIMIT)
      fail($sformatf("MBIST took %0d cycles, the three groups alone take %0d and the limit is %0d",
                     status[15:0], MBIST_MARCH_CYCLES, MBIST_CYCLE_LIMIT));
    $display("FIGURE mbist_cycles %0d", status[15:0]);
    if (mbist_first_running == 0.0) fail("MBIST_STATUS never showed MBIST running");

    // Wait for pix_tready
    for (int count = 0; count < 20_000 && (dummy_accept_times.size() == 0 || dummy_accept_times[$] < mbist_last_running); count++)
      @(posedge clk);
    stop_dummy_pixels();
    if (dummy_accept_times.size() == 0 || dummy_accept_times[$] < mbist_last_running) fail("pix_tready did not return after MBIST");

    // Allow for the status crossing into the tck domain, which lags the end of the run
    margin = 10.0 * TCK_PERIOD_NS;
    too_early = 0;
    foreach (dummy_accept_times[index]) begin
      if (dummy_accept_times[index] > mbist_first_running && dummy_accept_times[index] < mbist_last_running - margin) begin
        if (too_early == 0) first_early = dummy_accept_times[index];
        too_early++;
      end
    end
    if (too_early > 0)
      fail($sformatf("%0d pixels were accepted while MBIST ran, the first at %0.1f ns (MBIST seen running from %0.1f to %0.1f ns)",
                     too_early, first_early, mbist_first_running, mbist_last_running));
  endtask

  // Stream and compare
  task automatic run_plain();
    prepare(codebook_count);
    stream_play(0, stream_end);
    finish_stream();
    check_counters(1'b1);
  endtask

  // Commit the case's configuration again two lines into every frame. It must wait for the frame end and change
  // nothing. Each frame moves the commit on by a pixel, so that the wait for the frame end varies in clk cycles.
  task automatic run_frames();
    prepare(codebook_count);
    fork
      stream_play(0, stream_end);
      foreach (frame_start_words[index]) begin
        wait (stream_position >= frame_start_words[index] + 2 * line_beats + index);
        note($sformatf("committing the configuration again in frame %0d", index));
        apb_write(REG_COMMIT, 32'd1);
        wait_commit_taken();
      end
    join
    finish_stream();
    check_counters(1'b1);
  endtask

  // Measure rate and power window
  task automatic run_workload();
    real ratio;
    prepare(codebook_count);
    valid_cycles = 0;
    accepted_pixels = 0;
    count_pixels = 1'b1;
    stream_play(0, stream_end);
    wait_records(expected_count, "end of the case");
    count_pixels = 1'b0;
    ratio = valid_cycles > 0 ? real'(accepted_pixels) / real'(valid_cycles) : 0.0;
    note($sformatf("%0d pixels accepted in %0d cycles with pix_tvalid high", accepted_pixels, valid_cycles));
    $display("FIGURE pixels_per_cycle %0.4f", ratio);
    $display("FIGURE power_from_ns %0.0f", first_accept_time);
    $display("FIGURE power_to_ns %0.0f", last_record_time);
    if (accepted_pixels != valid_cycles) fail($sformatf("the pixel input stalled for %0d cycles", valid_cycles - accepted_pixels));
    repeat (3000) @(posedge clk);
    check_counters(1'b1);
  endtask

  task automatic run_backpressure();
    int commit_frame;
    int commit_start;
    int commit_at;
    int later_start;
    ready_percent = 40;
    void'($value$plusargs("ready_percent=%d", ready_percent));
    gap_percent = 3;
    prepare(codebook_count);
    note($sformatf("dot_tready high in %0d%% of cycles, pixel gaps in %0d%%", ready_percent, gap_percent));

    // Commit in the frame before the second configuration takes over, or in the last frame
    commit_frame = later_frame > 0 ? later_frame - 1 : frame_starts - 1;
    commit_start = commit_frame >= 0 ? frame_start_words[commit_frame] : last_frame_start;
    later_start = later_frame > 0 ? frame_start_words[later_frame] : stream_end;

    // Hold dot_tready across a frame end
    hold_cycles = 16 * line_beats < 4000 ? 4000 : 16 * line_beats;
    hold_start = first_frame_last_line;
    stream_play(0, commit_start);

    // Write new values before the frame and commit inside it. The frame must keep the old ones.
    note($sformatf("writing PEAK_THRESHOLD 255 without a commit before frame %0d", commit_frame));
    apb_write(REG_PEAK_THRESHOLD, 32'd255);
    apb_write(REG_BACKGROUND, 32'd200);
    commit_at = commit_start + 2 * line_beats;
    if (commit_at > stream_end) commit_at = stream_end;
    fork
      stream_play(commit_start, stream_end);
      begin
        wait (stream_position >= commit_at);
        if (later_frame > 0) begin
          note($sformatf("writing the second configuration in mid-frame and committing it, to apply from frame %0d", later_frame));
          for (int index = 2; index <= later_count; index++) apb_write(later_words[index][43:32], later_words[index][31:0]);
        end else begin
          note("committing them in mid-frame, to apply from the next frame");
          apb_write(REG_COMMIT, 32'd1);
        end
        wait_commit_taken();

        // Report the wait at the start of the next frame. The start pixel itself is taken at once and held,
        // so the wait falls on the pixel after it.
        if (later_frame > 0) begin
          wait (stream_position >= later_start);
          input_wait_cycles = 0;
          wait (stream_position > later_start + 1);
          note($sformatf("frame %0d follows with no blanking, its first two pixels waited %0d clk cycles for pix_tready",
                         later_frame, input_wait_cycles));
        end
      end
    join
    finish_stream();
    wait (!ready_hold_low);
    check_counters(1'b1);
  endtask

  task automatic run_codebook();
    logic [31:0] value;
    power_on();
    wait_ready("after power-on");
    check_codebook_empty("after reset");
    load_codebook(1, codebook_count);
    apb_expect(REG_CODEBOOK_COUNT, 32'(expected_successes), "CODEBOOK_COUNT after loading");
    apb_read(REG_STATUS, value);
    if (value[STATUS_CODEBOOK_EMPTY] !== (expected_successes == 0)) fail("STATUS codebook empty bit is wrong after loading");
    clear_codebook();
    load_codebook(1, codebook_count);
    apb_expect(REG_CODEBOOK_COUNT, 32'(expected_successes), "CODEBOOK_COUNT after reloading");
    check_register_rules();
    apply_case_config();

    // Refuse loads while enabled
    note("LOAD_CMD while decoding is enabled");
    apb_write(REG_LOAD_CODEWORD, {14'h0, codebook_words[1][29:12] ^ 18'h2AAAA});
    apb_write(REG_LOAD_COLUMN, 32'h123);
    apb_expect_error(1'b1, REG_LOAD_CMD, LOAD_INSERT, "insert while decoding is enabled");
    apb_expect_error(1'b1, REG_LOAD_CMD, LOAD_CLEAR, "clear while decoding is enabled");
    apb_read(REG_LOAD_RESULT, value);
    if (value[0] !== 1'b0) fail("a refused LOAD_CMD made the loader busy");
    apb_expect(REG_CODEBOOK_COUNT, 32'(expected_successes), "CODEBOOK_COUNT after refused commands");

    stream_play(0, stream_end);
    finish_stream();
    check_counters(1'b1);
  endtask

  task automatic run_resets();
    int middle;
    logic [31:0] value;
    logic [2:0] code;
    logic error;
    realtime earliest;
    realtime first_accept;

    prepare(codebook_count);
    middle = first_frame_start + (first_frame_last_line - first_frame_start) / 2;
    if (middle <= first_frame_start) middle = first_frame_start + 1;

    // Assert rst_n in mid-frame
    fork
      stream_play(0, stream_end);
      begin
        if (first_frame_dots >= 2) wait (expected_next >= first_frame_dots / 2);
        else wait (stream_position >= middle);
        assert_rst();
        stream_abort = 1'b1;
        note($sformatf("rst_n asserted in mid-frame, %0d records had arrived", expected_next));
      end
    join
    restart_output(1'b1);
    stream_abort = 1'b0;
    start_dummy_pixels();
    release_rst_after(64);
    note("rst_n released with a pixel offered");
    wait_ready("after rst_n");
    for (int count = 0; count < 20_000 && !(dummy_accept_times.size() > 0 && dummy_accept_times[$] > rst_release_time); count++)
      @(posedge clk);
    stop_dummy_pixels();
    earliest = rst_release_time + (CLEAR_CYCLES - 0.5) * clk_period_ns;
    first_accept = 0.0;
    foreach (dummy_accept_times[index]) if (first_accept == 0.0 && dummy_accept_times[index] > rst_release_time) first_accept = dummy_accept_times[index];
    if (first_accept == 0.0) fail("no pixel was accepted after rst_n");
    else if (first_accept < earliest)
      fail($sformatf("a pixel was accepted %0.0f cycles after rst_n release, before the clear could finish", (first_accept - rst_release_time) / clk_period_ns));
    else note($sformatf("first pixel accepted %0.0f cycles after rst_n release", (first_accept - rst_release_time) / clk_period_ns));
    apb_read(REG_STATUS, value);
    if (value[STATUS_ENABLED] !== 1'b0) fail("decoding is still enabled after rst_n");
    check_codebook_empty("after rst_n");

    // Assert rst_n during a load
    if (codebook_count > 0) begin
      note("rst_n during a codebook load");
      start_load(1);
      repeat (4) @(posedge clk);
      assert_rst();
      release_rst_after(32);
      wait_ready("after rst_n during a load");
      wait_status(STATUS_LOADER_BUSY, 1'b0, 50_000.0, "loader idle after rst_n");
      apb_read(REG_LOAD_RESULT, value);
      if (value[0] !== 1'b0 || !(value[3:1] inside {RESULT_SUCCESS, RESULT_REFUSED}))
        fail($sformatf("LOAD_RESULT %08h after rst_n during a load", value));
      else note($sformatf("the load cut by rst_n reported %0d", value[3:1]));
      clear_codebook();
    end

    // Assert presetn during a load
    if (codebook_count > 1) load_codebook(1, codebook_count - 1);
    note("presetn during a load handshake");
    start_load(codebook_count > 0 ? codebook_count : 1);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    apb_transfer(1'b0, REG_ID, 32'h0, 1'b1, value, error);
    if (value !== ID_VALUE || error !== 1'b0) fail($sformatf("ID read in the first cycle after presetn returned %08h, PSLVERR %b", value, error));
    check_reset_values("after presetn");
    wait_status(STATUS_LOADER_BUSY, 1'b0, 50_000.0, "loader idle after presetn");
    wait_load(value);
    if (codebook_count > 0) begin
      load_entry(codebook_count, code);
      if (!(code inside {RESULT_SUCCESS, RESULT_DUPLICATE})) fail($sformatf("reloading the entry cut by presetn gave %0d", code));
      apb_expect(REG_CODEBOOK_COUNT, 32'(expected_successes), "CODEBOOK_COUNT after presetn during a load");
    end

    check_register_rules();
    apply_case_config();
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0110);

    // Assert presetn and trst_n in mid-frame
    fork
      stream_play(0, stream_end);
      begin
        wait (stream_position >= middle);
        @(negedge pclk);
        presetn = 1'b0;
        note("presetn asserted in mid-frame");
        repeat (5) @(posedge pclk);
        apb_transfer(1'b0, REG_ID, 32'h0, 1'b1, value, error);
        if (value !== ID_VALUE || error !== 1'b0) fail($sformatf("ID read in the first cycle after presetn returned %08h, PSLVERR %b", value, error));
        check_reset_values("after presetn in mid-frame");
        apb_read(REG_STATUS, value);
        if (value[STATUS_ENABLED] !== 1'b1) fail("decoding stopped after presetn");
        wait (stream_position >= middle + line_beats || stream_position >= stream_end);
        #(TCK_PERIOD_NS * 0.3);
        trst_n = 1'b0;
        note("trst_n asserted in mid-frame");
        repeat (3) @(posedge tck);
        release_trst();
        tap_check_idcode("from the first tck edge after trst_n");
      end
    join
    finish_stream();
    check_counters(1'b0);
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    realtime capture_time;
    realtime deadline;
    prepare(codebook_count);

    // Start MBIST while enabled
    fork
      stream_play(0, last_frame_start);
      begin
        note("MBIST_START while decoding is enabled");
        mbist_start();
        deadline = $realtime + 20_000.0;
        do mbist_status(status, capture_time);
        while (status[MBIST_REFUSED] !== 1'b1 && $realtime < deadline);
        if (status[MBIST_REFUSED] !== 1'b1 || status[MBIST_RUNNING] !== 1'b0)
          fail($sformatf("MBIST_START was not refused while decoding is enabled: MBIST_STATUS %08h", status));
      end
    join
    set_enable(1'b0, record_timeout_ns());
    repeat (3000) @(posedge clk);

    // Run MBIST, then decode
    mbist_run("with decoding disabled");
    check_codebook_empty("after MBIST");
    apb_read(REG_STATUS, status);
    if (status[STATUS_MBIST_RUNNING] !== 1'b0) fail("STATUS shows MBIST running after it is done");
    load_codebook(1, codebook_count);
    apply_case_config();
    stream_play(last_frame_start, stream_end);
    finish_stream();
    check_counters(1'b1);

    // Assert rst_n in mid-MBIST
    set_enable(1'b0, record_timeout_ns());
    note("rst_n in mid-MBIST");
    mbist_start();
    deadline = $realtime + 50_000.0;
    do mbist_status(status, capture_time);
    while (status[MBIST_RUNNING] !== 1'b1 && $realtime < deadline);
    if (status[MBIST_RUNNING] !== 1'b1) fail($sformatf("MBIST did not start: MBIST_STATUS %08h", status));
    repeat (2000) @(posedge clk);
    assert_rst();
    restart_output(1'b0);
    release_rst_after(64);
    wait_ready("after rst_n in mid-MBIST");
    deadline = $realtime + 20_000.0;
    do mbist_status(status, capture_time);
    while (status[MBIST_RUNNING] !== 1'b0 && $realtime < deadline);
    note($sformatf("MBIST_STATUS after rst_n in mid-MBIST: %08h", status));
    if (status[MBIST_RUNNING] !== 1'b0) fail("MBIST_STATUS still shows MBIST running after rst_n");
    apb_read(REG_STATUS, status);
    if (status[STATUS_MBIST_RUNNING] !== 1'b0 || status[STATUS_ENABLED] !== 1'b0) fail($sformatf("STATUS %08h after rst_n in mid-MBIST", status));
    check_codebook_empty("after rst_n in mid-MBIST");
    mbist_run("again after rst_n");
  endtask

  task automatic run_disable();
    logic [31:0] value;
    logic [2:0] code;
    int disable_at;
    int duplicate_entry;
    realtime disabled_time;

    prepare(codebook_count - 1);

    // Load after an idle disable
    set_enable(1'b0, 10_000.0);
    if (codebook_count > 0) begin
      note("loading the last entry right after the disable took effect");
      load_entry(codebook_count, code);
      if (code !== expected_result(codebook_count)) fail($sformatf("the load after a disable reported %0d, expected %0d", code, expected_result(codebook_count)));
    end
    apply_case_config();

    // Disable in mid-frame
    stream_play(0, last_frame_start);
    disable_at = last_frame_start + 2 * line_beats;
    if (disable_at > stream_end) disable_at = stream_end;
    disabled_time = 0.0;
    fork
      stream_play(last_frame_start, stream_end);
      begin
        wait (stream_position >= disable_at);
        note("disabling in mid-frame and loading at once");
        apb_write(REG_CTRL, 32'd0);
        apb_write(REG_COMMIT, 32'd1);
        apb_write(REG_LOAD_CODEWORD, {14'h0, codebook_words[1][29:12]});
        apb_write(REG_LOAD_COLUMN, {20'h0, codebook_words[1][11:0]});
        apb_expect_error(1'b1, REG_LOAD_CMD, LOAD_INSERT, "insert before the frame's trailer");
        apb_read(REG_STATUS, value);
        if (value[STATUS_ENABLED] !== 1'b1 || value[STATUS_FRAME] !== 1'b1) fail($sformatf("STATUS %08h right after a disable in mid-frame", value));
        forever begin
          apb_read(REG_STATUS, value);
          if (value[STATUS_ENABLED] === 1'b0) break;
          if (expected_next >= expected_count && $realtime > last_record_time + 100_000.0) begin
            fail("decoding still enabled long after the last trailer");
            break;
          end
          repeat (20) @(posedge pclk);
        end
        disabled_time = $realtime;
      end
    join
    finish_stream();
    if (trailers_seen > 0 && disabled_time < last_trailer_time - 500.0)
      fail($sformatf("STATUS showed decoding disabled %0.0f ns before the frame's trailer", last_trailer_time - disabled_time));

    // Load an entry again
    duplicate_entry = 0;
    for (int index = codebook_count; index >= 1; index--) if (expected_result(index) == RESULT_SUCCESS) duplicate_entry = index;
    if (duplicate_entry > 0) begin
      note("loading an entry again after the trailer");
      load_entry(duplicate_entry, code);
      if (code !== RESULT_DUPLICATE) fail($sformatf("loading entry %0d again reported %0d, expected a duplicate", duplicate_entry, code));
    end

    // Stream while disabled
    valid_cycles = 0;
    accepted_pixels = 0;
    count_pixels = 1'b1;
    stream_play(first_frame_start, first_frame_start + 2 * line_beats < stream_end ? first_frame_start + 2 * line_beats : stream_end);
    count_pixels = 1'b0;
    if (accepted_pixels != valid_cycles) fail($sformatf("the pixel input stalled for %0d cycles with decoding disabled", valid_cycles - accepted_pixels));
    repeat (3000) @(posedge clk);
    check_counters(1'b1);
  endtask

  // Choose the run
  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    ready_random = xorshift(32'(seed) ^ 32'h9E37_79B9);
    gap_random = xorshift(32'(seed) ^ 32'h7F4A_7C15);
    note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, clk_period_ns));
    read_case();

    // Scale the watchdog
    watchdog_ns = 3_000_000.0 + 2_000.0 * real'(codebook_count) + 12.0 * clk_period_ns * real'(stream_end);
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "codebook": run_codebook();
      "resets": run_resets();
      "mbist": run_mbist();
      "disable": run_disable();
      "frames": run_frames();
      "tilt", "binedge", "texture", "stray": run_plain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
