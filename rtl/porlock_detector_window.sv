// Detector line buffers and window

module porlock_detector_window (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 pixel_valid,
    input  logic [7:0]           pixel_data,
    input  logic [10:0]          pixel_column,
    input  logic [10:0]          line_index,

    input  logic [10:0]          cfg_line_pixels,
    input  logic [7:0]           cfg_background,

    output logic [3:0]           lb_men,
    output logic [3:0]           lb_wen,
    output logic [3:0][8:0]      lb_addr,
    output logic [3:0][31:0]     lb_din,
    input  logic [3:0][31:0]     lb_dout,

    output logic                 window_valid,
    output logic                 window_test,
    output logic [10:0]          window_column,
    output logic [9:0]           window_row,
    output logic [4:0][4:0][7:0] window,
    output logic [4:0][7:0]      weight
);

    logic [3:0][23:0] word_rest;
    logic [3:0]       access;
    logic             write;
    logic [8:0]       address;
    logic [31:0]      write_word;

    logic [3:0][7:0]  buffer_byte;
    logic [4:0][7:0]  column_pixel;
    logic [8:0]       word;
    logic [8:0]       next_word;
    logic             word_start;
    logic             word_end;

    assign word = pixel_column[10:2];
    assign word_start = pixel_column[1:0] == 2'd0;
    assign word_end = pixel_column[1:0] == 2'd3;
    assign next_word = {word + 9'd1, 2'b00} == cfg_line_pixels ? 9'd0 : word + 9'd1;

    // Pick each buffer's byte
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            case (pixel_column[1:0])
                2'd0: buffer_byte[k] = lb_dout[k][7:0];
                2'd1: buffer_byte[k] = word_rest[k][7:0];
                2'd2: buffer_byte[k] = word_rest[k][15:8];
                default: buffer_byte[k] = word_rest[k][23:16];
            endcase
        end
    end

    // Rotate buffers onto rows, line n - 4 on top
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            column_pixel[j] = buffer_byte[2'(line_index[1:0] + 2'(j))];
        end
        column_pixel[4] = pixel_data;
    end

    // Keep the rest of each word read
    always_ff @(posedge clk) begin
        if (pixel_valid && word_start) begin
            for (int k = 0; k < 4; k++) begin
                word_rest[k] <= lb_dout[k][31:8];
            end
        end
    end

    // Read one word ahead. The read issued at the first pixel of a word returns three cycles
    // later, before the first pixel of the next word can arrive.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access <= 4'd0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                access[k] <= pixel_valid && (word_start || word_end && line_index[1:0] == 2'(k));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pixel_valid && (word_start || word_end)) begin
            write <= word_end;
            address <= word_end ? word : next_word;
        end

        // Collect the pixels of the word. Each byte lane has a constant select, because the
        // variable part select it replaces was simulated differently after synthesis read it.
        for (int k = 0; k < 4; k++) begin
            if (pixel_valid && pixel_column[1:0] == 2'(k)) begin
                write_word[8 * k +: 8] <= pixel_data;
            end
        end
    end

    assign lb_men = access;
    assign lb_wen = {4{write}};
    assign lb_addr = {4{address}};
    assign lb_din = {4{write_word}};

    // Shift the window by one column
    always_ff @(posedge clk) begin
        if (pixel_valid) begin
            for (int j = 0; j < 5; j++) begin
                window[j] <= {column_pixel[j], window[j][4:1]};
            end
        end
    end

    // Weigh the new column
    always_ff @(posedge clk) begin
        for (int j = 0; j < 5; j++) begin
            weight[j] <= column_pixel[j] > cfg_background ? column_pixel[j] - cfg_background : 8'd0;
        end
    end

    // Place the window centre
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= pixel_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (pixel_valid) begin
            window_test <= pixel_column[10:2] != 9'd0 && line_index[10:2] != 9'd0;
            window_column <= pixel_column - 11'd2;
            window_row <= 10'(line_index - 11'd2);
        end
    end

endmodule
