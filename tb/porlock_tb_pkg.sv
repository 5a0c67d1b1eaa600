// Porlock testbench definitions

package porlock_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAME_LINES = 12'h010;
  localparam logic [11:0] REG_LINE_PIXELS = 12'h014;
  localparam logic [11:0] REG_PEAK_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_BACKGROUND = 12'h01C;
  localparam logic [11:0] REG_SYMBOL_THRESHOLDS = 12'h020;
  localparam logic [11:0] REG_PITCH = 12'h024;
  localparam logic [11:0] REG_ACCEPT = 12'h028;
  localparam logic [11:0] REG_LINK_LAG = 12'h02C;
  localparam logic [11:0] REG_LOAD_CODEWORD = 12'h040;
  localparam logic [11:0] REG_LOAD_COLUMN = 12'h044;
  localparam logic [11:0] REG_LOAD_CMD = 12'h048;
  localparam logic [11:0] REG_LOAD_RESULT = 12'h04C;
  localparam logic [11:0] REG_CODEBOOK_COUNT = 12'h050;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h060;
  localparam logic [11:0] REG_LAST_DOTS = 12'h064;
  localparam logic [11:0] REG_LAST_DECODED = 12'h068;
  localparam logic [11:0] REG_LAST_FLAGGED = 12'h06C;
  localparam logic [11:0] REG_DROPPED_PEAKS = 12'h070;
  localparam logic [11:0] REG_ERRORS = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'h504C_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h15D0_1001;

  // STATUS bits
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_FRAME = 1;
  localparam int STATUS_CODEBOOK_EMPTY = 3;
  localparam int STATUS_LOADER_BUSY = 4;
  localparam int STATUS_MBIST_RUNNING = 5;
  localparam int STATUS_READY = 6;

  // LOAD_CMD and LOAD_RESULT codes
  localparam logic [31:0] LOAD_INSERT = 32'd1;
  localparam logic [31:0] LOAD_CLEAR = 32'd2;
  localparam logic [2:0] RESULT_SUCCESS = 3'd1;
  localparam logic [2:0] RESULT_DUPLICATE = 3'd2;
  localparam logic [2:0] RESULT_REFUSED = 3'd4;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // MBIST_STATUS fields
  localparam int MBIST_DONE = 31;
  localparam int MBIST_PASS = 30;
  localparam int MBIST_REFUSED = 29;
  localparam int MBIST_RUNNING = 28;
  localparam int MBIST_CYCLE_LIMIT = 40_000;
  localparam int MBIST_MARCH_CYCLES = 12_800;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Trailer error bits in the order of the ERRORS register
  function automatic logic [4:0] trailer_errors(logic [63:0] record);
    return {record[13], record[14], record[15], record[16], record[17]};
  endfunction

  function automatic string record_text(logic [63:0] record);
    string conditions;
    if (record[63]) begin
      conditions = "";
      if (record[17]) conditions = {conditions, ", early start"};
      if (record[16]) conditions = {conditions, ", long line"};
      if (record[15]) conditions = {conditions, ", long frame"};
      if (record[14]) conditions = {conditions, ", short line"};
      if (record[13]) conditions = {conditions, ", dropped peaks"};
      return $sformatf("trailer frame %0d: dots %0d decoded %0d flagged %0d%s",
                       record[2:0], record[62:48], record[47:33], record[32:18], conditions);
    end
    return $sformatf("dot frame %0d: x %0d y %0d column %0d symbol %0d links %04b agree %0d found %0d flagged %0d peak %0d",
                     record[2:0], record[62:48], record[47:34], record[33:22], record[21:20], record[19:16],
                     record[15:13], record[12], record[11], record[10:3]);
  endfunction

  // Step a xorshift generator
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
