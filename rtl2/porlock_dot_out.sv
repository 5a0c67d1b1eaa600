// Dot output

`default_nettype none

module porlock_dot_out (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        scan_en,

  // Records from the linker
  input  wire logic        rec_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire logic [63:0] rec_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]       fifo_free,
  input  wire logic        frame_records_done,
  output logic             trailer_sent,

  // Frame errors
  input  wire logic        err_early_start,
  input  wire logic        err_long_line,
  input  wire logic        err_long_frame,
  input  wire logic        err_short_line,
  input  wire logic        err_dropped_peaks,

  // AXI4-Stream master
  output logic [63:0]      dot_tdata,
  output logic             dot_tvalid,
  output logic             dot_tlast,
  input  wire logic        dot_tready,

  // Counters for control
  output logic             frame_done,
  output logic [14:0]      last_dots,
  output logic [14:0]      last_decoded,
  output logic [14:0]      last_flagged,
  output logic [31:0]      frame_count
);

  // Seven buffer entries and the output register give the eight entries
  // that fifo_free counts
  localparam int unsigned DEPTH = 7;

  logic [63:0]      buffer [DEPTH];
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] write_select;
  logic [63:0]      head;
  logic [2:0]       buffer_count;

  logic        trailer_pending;
  logic [14:0] frame_dots;
  logic [14:0] frame_decoded;
  logic [14:0] frame_flagged;

  logic        push_trailer;
  logic        push;
  logic [63:0] push_data;
  logic        load_output;
  logic        take_buffer;
  logic        bypass;
  logic        write_buffer;

  logic        output_clk;
  logic        counts_clk;
  logic        totals_clk;

  // Build the entry
  assign push_trailer = trailer_pending && buffer_count != 3'(DEPTH);
  assign push         = rec_valid || push_trailer;
  assign push_data    = rec_valid
                        ? {1'b0, rec_data[62:3], frame_count[2:0]}
                        : {1'b1, frame_dots, frame_decoded, frame_flagged,
                           err_early_start, err_long_line, err_long_frame, err_short_line, err_dropped_peaks,
                           10'd0, frame_count[2:0]};

  // Move entries toward the output register
  assign load_output  = !dot_tvalid || dot_tready;
  assign take_buffer  = load_output && buffer_count != 3'd0;
  assign bypass       = load_output && buffer_count == 3'd0 && push;
  assign write_buffer = push && !bypass;

  assign fifo_free = 5'd8 - {2'b00, buffer_count} - {4'b0000, dot_tvalid};
  assign dot_tlast = dot_tdata[63];

  // Read the head of the buffer
  always_comb begin
    head = 64'd0;
    for (int i = 0; i < DEPTH; i++)
      if (read_select[i])
        head = head | buffer[i];
  end

  // Drive the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dot_tvalid <= 1'b0;
    else if (load_output)
      dot_tvalid <= take_buffer || bypass;
  end

  // Load the output data on a transfer only. The gate takes dot_tready, which
  // arrives late from the port. It and the gates of the frame counters stay
  // open in reset, because a two-state simulation that starts with rst_n low
  // gives their flops no falling edge, and they take the reset only on a
  // clock edge.
  porlock_clock_gate u_gate_output_data (
    .clk         (clk),
    .enable      (!rst_n || load_output && (take_buffer || bypass)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      dot_tdata <= 64'd0;
    else if (take_buffer)
      dot_tdata <= head;
    else
      dot_tdata <= push_data;
  end

  // Write the buffer on every push, so that dot_tready only moves the write pointer
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    porlock_clock_gate u_gate_output_entry (
      .clk         (clk),
      .enable      (push && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= push_data;

    assign buffer[i] = entry;
  end

  // Rotate the one-hot pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select  <= DEPTH'(1);
      write_select <= DEPTH'(1);
      buffer_count <= 3'd0;
    end else begin
      if (take_buffer)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (write_buffer)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (write_buffer && !take_buffer)
        buffer_count <= buffer_count + 3'd1;
      else if (take_buffer && !write_buffer)
        buffer_count <= buffer_count - 3'd1;
    end
  end

  // Send the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_pending <= 1'b0;
      trailer_sent    <= 1'b0;
    end else begin
      trailer_sent <= push_trailer;

      if (frame_records_done)
        trailer_pending <= 1'b1;
      else if (push_trailer)
        trailer_pending <= 1'b0;
    end
  end

  // Count the dots of the frame
  porlock_clock_gate u_gate_frame_counts (
    .clk         (clk),
    .enable      (!rst_n || push_trailer || rec_valid),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dots    <= 15'd0;
      frame_decoded <= 15'd0;
      frame_flagged <= 15'd0;
    end else if (push_trailer) begin
      frame_dots    <= 15'd0;
      frame_decoded <= 15'd0;
      frame_flagged <= 15'd0;
    end else begin
      frame_dots    <= frame_dots + 15'd1;
      frame_decoded <= frame_decoded + {14'd0, rec_data[12] && !rec_data[11]};
      frame_flagged <= frame_flagged + {14'd0, rec_data[11]};
    end
  end

  // Keep the totals of the last frame
  porlock_clock_gate u_gate_frame_totals (
    .clk         (clk),
    .enable      (!rst_n || push_trailer),
    .test_enable (scan_en),
    .gated_clk   (totals_clk)
  );

  always_ff @(posedge totals_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_dots    <= 15'd0;
      last_decoded <= 15'd0;
      last_flagged <= 15'd0;
      frame_count  <= 32'd0;
    end else begin
      last_dots    <= frame_dots;
      last_decoded <= frame_decoded;
      last_flagged <= frame_flagged;
      frame_count  <= frame_count + 32'd1;
    end
  end

  assign frame_done = trailer_sent;

endmodule

`default_nettype wire
