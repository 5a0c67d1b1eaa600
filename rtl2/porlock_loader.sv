// Codebook loader

`default_nettype none

module porlock_loader (
  input  wire logic             clk,
  input  wire logic             rst_n,
  input  wire logic             scan_en,

  // Commands from control
  input  wire logic             load_valid,
  input  wire logic [1:0]       load_op,
  input  wire logic [17:0]      load_codeword,
  input  wire logic [11:0]      load_column,
  input  wire logic             decode_enable,
  input  wire logic             mbist_active,
  input  wire logic             clear_start,

  // Read data and slot compare
  input  wire logic [1:0][63:0] cb_dout,
  input  wire logic             duplicate,

  // Macro access
  output logic [1:0]            loader_men,
  output logic [1:0]            loader_wen,
  output logic [63:0]           loader_din,
  output logic [17:0]           loader_codeword,

  // Results and codebook state
  output logic                  load_busy,
  output logic                  load_done,
  output logic [2:0]            load_result,
  output logic [7:0]            load_moves,
  output logic [11:0]           codebook_count,
  output logic                  codebook_empty,
  output logic                  clear_done
);

  localparam logic [2:0] RESULT_SUCCESS   = 3'd1;
  localparam logic [2:0] RESULT_DUPLICATE = 3'd2;
  localparam logic [2:0] RESULT_FULL      = 3'd3;
  localparam logic [2:0] RESULT_REFUSED   = 3'd4;

  localparam logic [7:0] MAX_MOVES = 8'd128;
  localparam logic [6:0] LFSR_SEED = 7'h5A;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WAIT,
    DECIDE,
    CLEAR,
    LAST
  } state_t;

  state_t      state;
  logic [11:0] entry_column;
  logic [6:0]  lfsr;
  logic [7:0]  moves;
  logic        undo;
  logic        host_command;

  logic        way;
  logic [63:0] word;
  logic [31:0] entry;
  logic [29:0] evicted;
  logic [6:0]  lfsr_next;
  logic [6:0]  lfsr_prev;
  logic        move_slot;
  logic        first_read;
  logic        free_here;
  logic        free_other;
  logic        is_duplicate;
  logic        place_here;
  logic        place_other;
  logic        blocked;
  logic        relocate;
  logic        turn_back;
  logic        command_clk;

  // Select the word in hand
  assign way   = moves[0] ^ undo;
  assign word  = cb_dout[way];
  assign entry = {1'b1, loader_codeword, entry_column, 1'b0};

  // Step the LFSR both ways. The slot choices depend only on the seed, so an
  // undo steps the LFSR back instead of keeping a record of 128 choices.
  assign lfsr_next = {lfsr[5:0], lfsr[6] ^ lfsr[5]};
  assign lfsr_prev = {lfsr[0] ^ lfsr[6], lfsr[6:1]};
  assign move_slot = undo ? lfsr[0] : lfsr_next[0];
  assign evicted   = move_slot ? word[62:33] : word[30:1];

  // Decide on the word in hand. After the first read, way 1 shows either the
  // word in hand or a word already found full, so free_other needs no gate.
  assign first_read   = moves == 8'd0 && !undo;
  assign is_duplicate = first_read && duplicate;
  assign free_here    = !word[31] || !word[63];
  assign free_other   = !cb_dout[1][31] || !cb_dout[1][63];
  assign place_here   = !is_duplicate && free_here;
  assign place_other  = !is_duplicate && !free_here && free_other;
  assign blocked      = !is_duplicate && !free_here && !free_other;
  assign relocate     = undo || blocked && moves != MAX_MOVES;
  assign turn_back    = !undo && blocked && moves == MAX_MOVES;

  // Sequence the commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      load_busy  <= 1'b0;
      loader_men <= 2'b00;
      loader_wen <= 2'b00;
      load_done  <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      load_done  <= 1'b0;
      clear_done <= 1'b0;

      case (state)
        IDLE: begin
          if (clear_start) begin
            state      <= CLEAR;
            load_busy  <= 1'b1;
            loader_men <= 2'b11;
            loader_wen <= 2'b11;
          end else if (load_valid) begin
            // Refuse without taking the address mux, because lookups may be running
            if (decode_enable || mbist_active) begin
              state <= LAST;
            end else if (load_op == 2'd2) begin
              state      <= CLEAR;
              load_busy  <= 1'b1;
              loader_men <= 2'b11;
              loader_wen <= 2'b11;
            end else begin
              state      <= ACCESS;
              load_busy  <= 1'b1;
              loader_men <= 2'b11;
            end
          end
        end

        ACCESS: begin
          state      <= WAIT;
          loader_men <= 2'b00;
          loader_wen <= 2'b00;
        end

        WAIT: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (place_here || place_other) begin
            state                         <= LAST;
            loader_men[way | place_other] <= 1'b1;
            loader_wen[way | place_other] <= 1'b1;
          end else if (is_duplicate) begin
            state <= LAST;
          end else if (undo && moves == 8'd1) begin
            state           <= LAST;
            loader_men[way] <= 1'b1;
            loader_wen[way] <= 1'b1;
          end else begin
            state      <= ACCESS;
            loader_men <= 2'b11;
            if (relocate)
              loader_wen[way] <= 1'b1;
          end
        end

        CLEAR: begin
          if (loader_codeword[8:0] == 9'd511) begin
            state      <= LAST;
            loader_men <= 2'b00;
            loader_wen <= 2'b00;
          end
        end

        default: begin
          state      <= IDLE;
          load_busy  <= 1'b0;
          loader_men <= 2'b00;
          loader_wen <= 2'b00;
          load_done  <= host_command;
          clear_done <= !host_command;
        end
      endcase
    end
  end

  // Clock the command registers and the entry count from a command to its
  // end, and in reset. Each keeps its own condition inside, because the states
  // of a command load them at different steps. The gate is open in reset
  // because a two-state simulation that starts with rst_n low gives the count
  // no falling edge, and it takes the reset only on a clock edge.
  porlock_clock_gate u_gate_loader (
    .clk         (clk),
    .enable      (!rst_n || state != IDLE || clear_start || load_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Take a command
  always_ff @(posedge command_clk) begin
    if (state == IDLE && (clear_start || load_valid)) begin
      host_command <= !clear_start;
      load_moves   <= 8'd0;
      load_result  <= (decode_enable || mbist_active) ? RESULT_REFUSED : RESULT_SUCCESS;
      lfsr         <= LFSR_SEED;
      moves        <= 8'd0;
      undo         <= 1'b0;
      if (clear_start || load_op == 2'd2) begin
        loader_codeword <= 18'd0;
        loader_din      <= 64'd0;
      end else begin
        loader_codeword <= load_codeword;
        entry_column    <= load_column;
      end
    end

    // Place the entry in a free slot
    if (state == DECIDE && place_here) begin
      load_moves <= moves;
      if (word[31])
        loader_din <= {entry, word[31:0]};
      else
        loader_din <= {word[63:32], entry};
    end

    if (state == DECIDE && place_other) begin
      if (cb_dout[1][31])
        loader_din <= {entry, cb_dout[1][31:0]};
      else
        loader_din <= {cb_dout[1][63:32], entry};
    end

    if (state == DECIDE && is_duplicate)
      load_result <= RESULT_DUPLICATE;

    // Swap the entry with a resident one
    if (state == DECIDE && relocate) begin
      if (move_slot)
        loader_din <= {entry, word[31:0]};
      else
        loader_din <= {word[63:32], entry};
      loader_codeword <= evicted[29:12];
      entry_column    <= evicted[11:0];
      lfsr            <= undo ? lfsr_prev : lfsr_next;
      moves           <= undo ? moves - 8'd1 : moves + 8'd1;
    end

    // Turn back after the last move
    if (state == DECIDE && turn_back)
      undo <= 1'b1;

    if (state == DECIDE && undo && moves == 8'd1) begin
      load_result <= RESULT_FULL;
      load_moves  <= MAX_MOVES;
    end

    // Step the clear address
    if (state == CLEAR)
      loader_codeword[8:0] <= loader_codeword[8:0] + 9'd1;
  end

  // Count the entries
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      codebook_count <= 12'd0;
      codebook_empty <= 1'b1;
    end else if (state == CLEAR) begin
      codebook_count <= 12'd0;
      codebook_empty <= 1'b1;
    end else if (state == DECIDE && (place_here || place_other)) begin
      codebook_count <= codebook_count + 12'd1;
      codebook_empty <= 1'b0;
    end
  end

endmodule

`default_nettype wire
