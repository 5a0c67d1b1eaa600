// JTAG TAP controller

`default_nettype none

module porlock_tap (
  input  wire logic        tck,
  input  wire logic        trst_n,
  input  wire logic        test_mode,
  input  wire logic        scan_en,
  input  wire logic        tap_tms,
  input  wire logic        tap_tdi,
  output logic             tap_tdo,
  output logic             tap_tdo_en,
  output logic             tck_rst_n,

  // MBIST start handshake to clk
  output logic             mbist_start_request,
  input  wire logic        mbist_start_acknowledge,

  // MBIST status, already in the tck domain
  input  wire logic [31:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_START  = 4'b0100;
  localparam logic [3:0]  MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h25D01001;

  logic        released_n;
  state_t      state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        bypass_shift;
  logic        wide_register;
  logic        acknowledge_seen;
  logic        data_clk;

  // Release trst_n on a falling edge so the next rising edge is obeyed
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      released_n <= 1'b0;
    else
      released_n <= 1'b1;
  end

  assign tck_rst_n = test_mode ? trst_n : released_n;

  // Follow TMS through the state diagram
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state <= tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        SELECT_DR_SCAN:   state <= tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
        CAPTURE_DR:       state <= tap_tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= tap_tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= tap_tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= tap_tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= tap_tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        SELECT_IR_SCAN:   state <= tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= tap_tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= tap_tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= tap_tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= tap_tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= tap_tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        state <= tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      endcase
    end
  end

  // Update the instruction on the rising edge that leaves Update-IR rather
  // than on the falling edge inside it. It still takes effect before the next
  // capture, and the TAP keeps to one edge apart from TDO.
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      instruction       <= IDCODE;
      instruction_shift <= 4'b0000;
    end else begin
      if (state == CAPTURE_IR)
        instruction_shift <= 4'b0001;
      else if (state == SHIFT_IR)
        instruction_shift <= {tap_tdi, instruction_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        instruction <= IDCODE;
      else if (state == UPDATE_IR)
        instruction <= instruction_shift;
    end
  end

  // Data registers
  assign wide_register = instruction == IDCODE || instruction == MBIST_STATUS;

  // A gate whose flops have an asynchronous reset stays open in reset. A
  // two-state simulation that starts with the reset low gives them no falling
  // edge, so they take the reset only on a clock edge.
  porlock_clock_gate u_gate_data_register (
    .clk         (tck),
    .enable      (!tck_rst_n || state == CAPTURE_DR || state == SHIFT_DR),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      data_shift   <= 32'd0;
      bypass_shift <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      data_shift   <= instruction == MBIST_STATUS ? mbist_status : IDCODE_VALUE;
      bypass_shift <= 1'b0;
    end else begin
      data_shift   <= {tap_tdi, data_shift[31:1]};
      bypass_shift <= tap_tdi;
    end
  end

  // Hold the MBIST start until the clk side has seen it
  porlock_sync u_acknowledge_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (mbist_start_acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n)
      mbist_start_request <= 1'b0;
    else if (acknowledge_seen)
      mbist_start_request <= 1'b0;
    else if (state == UPDATE_DR && instruction == MBIST_START && bypass_shift)
      mbist_start_request <= 1'b1;
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tap_tdo    <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR)
        tap_tdo <= instruction_shift[0];
      else if (wide_register)
        tap_tdo <= data_shift[0];
      else
        tap_tdo <= bypass_shift;
    end
  end

endmodule

`default_nettype wire
