// MBIST sequencer

`default_nettype none

module porlock_mbist (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        scan_en,

  // Start and interlocks
  input  wire logic        start,
  input  wire logic        decode_enable,
  input  wire logic        loader_busy,
  output logic             clear_request,
  input  wire logic        clear_finished,

  // Status
  input  wire logic [11:0] fail_map,
  output logic             running,
  output logic             done,
  output logic             pass,
  output logic             refused,
  output logic [15:0]      cycles,

  // Broadcast to the collars
  output logic [2:0]       group_clock,
  output logic [2:0]       group_enable,
  output logic             bist_men,
  output logic             bist_wen,
  output logic [8:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_fail_clear
);

  // CLOCK_ON, ENABLE_ON, DRAIN and ENABLE_OFF last two cycles each, so every
  // change of A_BIST_EN has two idle clocks on either side.
  typedef enum logic [2:0] {
    IDLE,
    CLOCK_ON,
    ENABLE_ON,
    MARCH,
    DRAIN,
    ENABLE_OFF,
    WAIT_CLEAR
  } state_t;

  state_t      state;
  logic [1:0]  group;
  logic        idle_count;
  logic [2:0]  element;
  logic        write_phase;
  logic [8:0]  address;

  logic [8:0]  last_address;
  logic        descending;
  logic        two_operations;
  logic        element_end;
  logic        write_value;
  logic        read_value;
  logic [2:0]  group_select;
  logic        sequencer_clk;

  // Decode the March C- element. Elements 0 to 5 are up w0, up r0 w1,
  // up r1 w0, down r0 w1, down r1 w0 and up r0.
  assign last_address   = group == 2'd1 ? 9'd255 : 9'd511;
  assign descending     = element == 3'd3 || element == 3'd4;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign write_value    = element == 3'd1 || element == 3'd3;
  assign read_value     = element == 3'd2 || element == 3'd4;
  assign element_end    = (!two_operations || write_phase)
                          && address == (descending ? 9'd0 : last_address);
  assign group_select   = 3'b001 << group;

  // Clock the sequencer from a start to the end of its run, and in reset.
  // Every register below holds its idle value from the cycle after WAIT_CLEAR
  // on. The gate is open in reset because a two-state simulation that starts
  // with rst_n low gives these flops no falling edge, and they take the reset
  // only on a clock edge.
  porlock_clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (!rst_n || running || start),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // Step through the groups and elements
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      group         <= 2'd0;
      idle_count    <= 1'b0;
      element       <= 3'd0;
      write_phase   <= 1'b0;
      address       <= 9'd0;
      clear_request <= 1'b0;
      running       <= 1'b0;
      done          <= 1'b0;
      pass          <= 1'b0;
      refused       <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      case (state)
        CLOCK_ON: begin
          idle_count <= !idle_count;
          if (idle_count)
            state <= ENABLE_ON;
        end

        ENABLE_ON: begin
          idle_count <= !idle_count;
          if (idle_count) begin
            state       <= MARCH;
            element     <= 3'd0;
            write_phase <= 1'b1;
            address     <= 9'd0;
          end
        end

        MARCH: begin
          if (two_operations && !write_phase) begin
            write_phase <= 1'b1;
          end else if (!element_end) begin
            write_phase <= element == 3'd0;
            address     <= descending ? address - 9'd1 : address + 9'd1;
          end else if (element == 3'd5) begin
            state <= DRAIN;
          end else begin
            element     <= element + 3'd1;
            write_phase <= 1'b0;
            address     <= element == 3'd2 || element == 3'd3 ? last_address : 9'd0;
          end
        end

        DRAIN: begin
          idle_count <= !idle_count;
          if (idle_count)
            state <= ENABLE_OFF;
        end

        ENABLE_OFF: begin
          idle_count <= !idle_count;
          if (idle_count) begin
            group <= group + 2'd1;
            if (group == 2'd2) begin
              state         <= WAIT_CLEAR;
              clear_request <= 1'b1;
            end else begin
              state <= CLOCK_ON;
            end
          end
        end

        WAIT_CLEAR: begin
          if (clear_finished) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
            pass    <= fail_map == 12'd0;
          end
        end

        // Idle, and the unused state code
        default: begin
          if (start) begin
            done    <= 1'b0;
            pass    <= 1'b0;
            refused <= decode_enable || loader_busy;
            group   <= 2'd0;
            if (!decode_enable && !loader_busy) begin
              state   <= CLOCK_ON;
              running <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Drive the broadcast one cycle behind the state
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_clock     <= 3'b000;
      group_enable    <= 3'b000;
      bist_men        <= 1'b0;
      bist_fail_clear <= 1'b0;
    end else begin
      group_clock     <= state == CLOCK_ON || state == ENABLE_ON || state == MARCH
                         || state == DRAIN || state == ENABLE_OFF ? group_select : 3'b000;
      group_enable    <= state == ENABLE_ON || state == MARCH || state == DRAIN
                         ? group_select : 3'b000;
      bist_men        <= state == MARCH;
      bist_fail_clear <= state == IDLE && start && !decode_enable && !loader_busy;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    bist_wen  <= write_phase;
    bist_addr <= address;
    bist_data <= write_phase ? write_value : read_value;
  end

  // Count cycles of a run, saturating
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n)
      cycles <= 16'd0;
    else if (state == IDLE && start)
      cycles <= 16'd0;
    else if (running && cycles != 16'hffff)
      cycles <= cycles + 16'd1;
  end

endmodule

`default_nettype wire
