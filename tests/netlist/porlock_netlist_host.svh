// APB and TAP access for the netlist testbenches

// The including module declares clk, pclk, tck and the host side of the APB
// and TAP ports. Inputs change on falling edges and outputs are read on rising
// edges, which keeps the netlist free of races on its clock nets.

localparam logic [3:0]  TAP_IDCODE       = 4'b0001;
localparam logic [3:0]  TAP_MBIST_START  = 4'b0100;
localparam logic [3:0]  TAP_MBIST_STATUS = 4'b0101;
localparam logic [31:0] IDCODE_VALUE     = 32'h15D01001;

localparam logic [11:0] REG_ID     = 12'h000;
localparam logic [11:0] REG_STATUS = 12'h00C;

// Read one register
task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
  @(negedge pclk);
  apb_paddr   <= address;
  apb_pwrite  <= 1'b0;
  apb_psel    <= 1'b1;
  apb_penable <= 1'b0;
  @(negedge pclk);
  apb_penable <= 1'b1;
  do
    @(posedge pclk);
  while (apb_pready !== 1'b1);
  data  = apb_prdata;
  error = apb_pslverr;
  @(negedge pclk);
  apb_psel    <= 1'b0;
  apb_penable <= 1'b0;
endtask

// Take one TAP step and read TDO at its rising edge
task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
  @(negedge tck);
  tap_tms <= tms;
  tap_tdi <= tdi;
  @(posedge tck);
  tdo = tap_tdo;
endtask

// Go to Run-Test/Idle through Test-Logic-Reset
task automatic tap_reset();
  logic tdo;
  repeat (5)
    tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask

// Load an instruction from Run-Test/Idle and return there
task automatic tap_instruction(input logic [3:0] code);
  logic tdo;
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  for (int bit_index = 0; bit_index < 4; bit_index++)
    tap_step(bit_index == 3, code[bit_index], tdo);
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask

// Scan a data register of up to 32 bits from Run-Test/Idle and return there
task automatic tap_data(input int bits, input logic [31:0] data_in, output logic [31:0] data_out);
  logic tdo;
  data_out = '0;
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
  for (int bit_index = 0; bit_index < bits; bit_index++) begin
    tap_step(bit_index == bits - 1, data_in[bit_index], tdo);
    data_out[bit_index] = tdo;
  end
  tap_step(1'b1, 1'b0, tdo);
  tap_step(1'b0, 1'b0, tdo);
endtask
