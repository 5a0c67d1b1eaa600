// Clock gate monitor

module porlock_gate_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_FRAME_LINES = 12'h010;
  localparam logic [11:0] REG_LINE_PIXELS = 12'h014;
  localparam logic [11:0] REG_LINK_LAG = 12'h02C;
  // Signal the window marks once every counter has taken the clk edge
  localparam realtime MARK_DELAY = 0.4;

  // Attach a counter to every clock gate and a check to every macro wrapper
  bind porlock_clock_gate porlock_gate_counter u_gate_counter (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  bind porlock_sram porlock_macro_gate_check u_macro_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_enable      (u_macro_gate.enable),
    .gate_test_enable (u_macro_gate.test_enable),
    .macro_men        (macro_men),
    .macro_wen        (wen),
    .macro_bist_en    (macro_bist_en)
  );

  // Window from the first accepted pixel to the last record
  bit window_started = 1'b0;
  realtime window_from = 0.0;
  realtime window_to = 0.0;
  event window_start_mark;
  event record_mark;

  longint clk_edges = 0;
  longint window_start_edge = 0;
  longint window_end_edge = 0;

  // Pixel port
  longint pixels = 0;
  longint lines = 0;
  longint frames = 0;
  longint line_pixels_seen = 0;
  longint first_line_pixels = -1;
  longint uneven_lines = 0;
  longint frame_lines_seen = 0;
  longint first_frame_lines = -1;
  longint uneven_frames = 0;

  // Dot port
  longint records = 0;
  longint dots = 0;
  longint trailers = 0;
  longint trailer_dots = 0;
  longint found_dots = 0;

  // Register writes that set the frame geometry
  longint written_frame_lines = 800;
  longint written_line_pixels = 1280;
  longint written_link_lag = 2;

  always @(posedge porlock_tb.dut.clk) begin
    clk_edges++;

    if (porlock_tb.dut.pix_tvalid === 1'b1 && porlock_tb.dut.pix_tready === 1'b1) begin
      if (!window_started) begin
        window_started = 1'b1;
        window_from = $realtime;
        window_start_edge = clk_edges;
        fork
          #(MARK_DELAY) -> window_start_mark;
        join_none
      end

      // Count frames and lines and their lengths
      if (porlock_tb.dut.pix_tuser === 1'b1) begin
        if (frames > 0) begin
          if (first_frame_lines < 0) first_frame_lines = frame_lines_seen;
          else if (frame_lines_seen != first_frame_lines) uneven_frames++;
        end
        frames++;
        frame_lines_seen = 0;
        line_pixels_seen = 0;
      end
      pixels++;
      line_pixels_seen++;
      if (porlock_tb.dut.pix_tlast === 1'b1) begin
        lines++;
        frame_lines_seen++;
        if (first_line_pixels < 0) first_line_pixels = line_pixels_seen;
        else if (line_pixels_seen != first_line_pixels) uneven_lines++;
        line_pixels_seen = 0;
      end
    end

    if (porlock_tb.dut.dot_tvalid === 1'b1 && porlock_tb.dut.dot_tready === 1'b1) begin
      records++;
      if (porlock_tb.dut.dot_tdata[63] === 1'b1) begin
        trailers++;
        trailer_dots += porlock_tb.dut.dot_tdata[62:48];
      end else begin
        dots++;
        if (porlock_tb.dut.dot_tdata[12] === 1'b1) found_dots++;
      end
      window_to = $realtime;
      window_end_edge = clk_edges;
      fork
        #(MARK_DELAY) -> record_mark;
      join_none
    end
  end

  always @(posedge porlock_tb.dut.pclk) begin
    if (porlock_tb.dut.apb_psel === 1'b1 && porlock_tb.dut.apb_penable === 1'b1 && porlock_tb.dut.apb_pwrite === 1'b1
        && porlock_tb.dut.apb_pready === 1'b1 && porlock_tb.dut.apb_pslverr === 1'b0) begin
      case (porlock_tb.dut.apb_paddr)
        REG_FRAME_LINES: written_frame_lines = porlock_tb.dut.apb_pwdata;
        REG_LINE_PIXELS: written_line_pixels = porlock_tb.dut.apb_pwdata;
        REG_LINK_LAG: written_link_lag = porlock_tb.dut.apb_pwdata;
        default: ;
      endcase
    end
  end

  // Measure the clock periods from the first two edges of each
  realtime clock_first[3] = '{-1.0, -1.0, -1.0};
  realtime clock_period[3] = '{0.0, 0.0, 0.0};

  task automatic time_clock(int index);
    if (clock_first[index] < 0.0) clock_first[index] = $realtime;
    else if (clock_period[index] == 0.0) clock_period[index] = $realtime - clock_first[index];
  endtask

  always @(posedge porlock_tb.dut.clk) time_clock(0);
  always @(posedge porlock_tb.dut.pclk) time_clock(1);
  always @(posedge porlock_tb.dut.tck) time_clock(2);

  final begin
    $display("PORT window_from_ns %0.3f", window_from);
    $display("PORT window_to_ns %0.3f", window_to);
    $display("PORT window_cycles %0d", window_started ? window_end_edge - window_start_edge + 1 : 0);
    $display("PORT pixels %0d", pixels);
    $display("PORT lines %0d", lines);
    $display("PORT frames %0d", frames);
    $display("PORT line_pixels %0d", first_line_pixels);
    $display("PORT uneven_lines %0d", uneven_lines);
    $display("PORT frame_lines %0d", first_frame_lines < 0 ? frame_lines_seen : first_frame_lines);
    $display("PORT uneven_frames %0d", uneven_frames + (first_frame_lines >= 0 && frame_lines_seen != first_frame_lines));
    $display("PORT records %0d", records);
    $display("PORT dots %0d", dots);
    $display("PORT trailers %0d", trailers);
    $display("PORT trailer_dots %0d", trailer_dots);
    $display("PORT found_dots %0d", found_dots);
    $display("PORT written_frame_lines %0d", written_frame_lines);
    $display("PORT written_line_pixels %0d", written_line_pixels);
    $display("PORT written_link_lag %0d", written_link_lag);
    $display("PORT clk_first_ns %0.3f", clock_first[0]);
    $display("PORT clk_period_ns %0.3f", clock_period[0]);
    $display("PORT pclk_first_ns %0.3f", clock_first[1]);
    $display("PORT pclk_period_ns %0.3f", clock_period[1]);
    $display("PORT tck_first_ns %0.3f", clock_first[2]);
    $display("PORT tck_period_ns %0.3f", clock_period[2]);
  end

endmodule
