// Pixel input

module porlock_pixel_in (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  pix_tdata,
    input  logic        pix_tvalid,
    input  logic        pix_tuser,
    input  logic        pix_tlast,
    output logic        pix_tready,

    input  logic [10:0] cfg_frame_lines,
    input  logic [10:0] cfg_line_pixels,
    input  logic        decode_enable,
    input  logic        commit_hold,
    input  logic        hold_input,

    input  logic [10:0] sweeps_started,
    input  logic        linker_idle,
    output logic        frame_start,
    output logic        line_start,
    output logic [10:0] line_index,
    output logic        frame_lines_done,
    output logic [10:0] frame_height,
    output logic        frame_active,

    output logic        err_early_start,
    output logic        err_long_line,
    output logic        err_long_frame,
    output logic        err_short_line,

    output logic        pixel_valid,
    output logic [7:0]  pixel_data,
    output logic [10:0] pixel_column
);

    typedef enum logic [1:0] {
        IDLE,
        LINE,
        PAD,
        WAIT
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [10:0] column;
    logic [10:0] column_next;
    logic [10:0] line;
    logic [10:0] line_next;
    logic        early;
    logic        early_next;
    logic        ready;
    logic        ready_next;
    logic [7:0]  held_data;
    logic        held_last;
    logic        long_frame_pending;

    logic        accept;
    logic        may_start;
    logic        last_column;
    logic        last_line;
    logic        column_over;
    logic        sweep_ahead;
    logic        sweep_reached;

    logic        emit;
    logic        emit_padding;
    logic        begin_frame;
    logic        begin_last;
    logic        begin_line;
    logic        end_frame;
    logic [10:0] height;
    logic        hold_pixel;
    logic        drop_idle;
    logic        set_early;
    logic        set_long_line;
    logic        set_short_line;

    // Accept pixels
    assign pix_tready = ready && !hold_input;
    assign accept = pix_tvalid && pix_tready;

    // Locate the current pixel
    assign last_column = column == cfg_line_pixels - 11'd1;
    assign column_over = column == cfg_line_pixels;
    assign last_line = line == cfg_frame_lines - 11'd1;
    assign may_start = !frame_active && !commit_hold;

    // Compare with the linker's sweeps
    assign sweep_reached = sweeps_started >= line;
    assign sweep_ahead = sweeps_started > line;

    // Step the input state machine
    always_comb begin
        state_next = state;
        column_next = column;
        line_next = line;
        early_next = early;
        ready_next = ready;
        emit = 1'b0;
        emit_padding = 1'b0;
        begin_frame = 1'b0;
        begin_last = pix_tlast;
        begin_line = 1'b0;
        end_frame = 1'b0;
        height = line + 11'd1;
        hold_pixel = 1'b0;
        drop_idle = 1'b0;
        set_early = 1'b0;
        set_long_line = 1'b0;
        set_short_line = 1'b0;

        case (state)
            IDLE: begin
                ready_next = 1'b1;
                if (accept && pix_tuser && decode_enable) begin
                    if (may_start) begin
                        begin_frame = 1'b1;
                    end else begin
                        hold_pixel = 1'b1;
                        state_next = WAIT;
                        ready_next = 1'b0;
                    end
                end else if (accept) begin
                    drop_idle = 1'b1;
                end
            end

            WAIT: begin
                begin_last = held_last;
                if (may_start && decode_enable) begin
                    begin_frame = 1'b1;
                end else if (may_start) begin
                    state_next = IDLE;
                    ready_next = 1'b1;
                end
            end

            LINE: begin
                ready_next = column != 11'd0 || sweep_reached;
                if (accept && pix_tuser) begin
                    set_early = 1'b1;
                    hold_pixel = 1'b1;
                    ready_next = 1'b0;
                    if (column == 11'd0) begin
                        end_frame = 1'b1;
                        height = line;
                    end else if (column_over) begin
                        end_frame = 1'b1;
                    end else begin
                        state_next = PAD;
                        early_next = 1'b1;
                    end
                end else if (accept && !column_over) begin
                    emit = 1'b1;
                    begin_line = column == 11'd0;
                    column_next = column + 11'd1;
                    ready_next = 1'b1;
                    if (pix_tlast && !last_column) begin
                        set_short_line = 1'b1;
                        state_next = PAD;
                        ready_next = 1'b0;
                    end
                end else if (accept) begin
                    set_long_line = 1'b1;
                end
            end

            PAD: begin
                emit = 1'b1;
                emit_padding = 1'b1;
                column_next = column + 11'd1;
                ready_next = 1'b0;
                if (last_column && early) begin
                    end_frame = 1'b1;
                end
            end
        endcase

        // Close a complete line
        if ((state == LINE && accept && !pix_tuser && pix_tlast && (last_column || column_over))
                || (state == PAD && last_column && !early)) begin
            if (last_line) begin
                end_frame = 1'b1;
            end else begin
                state_next = LINE;
                column_next = 11'd0;
                line_next = line + 11'd1;
                ready_next = sweep_ahead;
            end
        end

        // Start a frame
        if (begin_frame) begin
            emit = 1'b1;
            begin_line = 1'b1;
            column_next = 11'd1;
            state_next = begin_last ? PAD : LINE;
            ready_next = !begin_last;
            early_next = 1'b0;
            set_short_line = begin_last;
        end

        // End the frame
        if (end_frame) begin
            state_next = hold_pixel || early ? WAIT : IDLE;
            column_next = 11'd0;
            line_next = 11'd0;
            early_next = 1'b0;
            ready_next = state_next == IDLE;
        end
    end

    // Update the control state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            column <= 11'd0;
            line <= 11'd0;
            early <= 1'b0;
            ready <= 1'b0;
        end else begin
            state <= state_next;
            column <= column_next;
            line <= line_next;
            early <= early_next;
            ready <= ready_next;
        end
    end

    // Hold a start pixel that cannot start a frame yet. pix_tready is registered, so the
    // pixel is taken and the input stops behind it.
    always_ff @(posedge clk) begin
        if (hold_pixel) begin
            held_data <= pix_tdata;
            held_last <= pix_tlast;
        end
    end

    // Track the frame until the linker is idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
        end else if (begin_frame) begin
            frame_active <= 1'b1;
        end else if ((state == IDLE || state == WAIT) && linker_idle) begin
            frame_active <= 1'b0;
        end
    end

    // Collect frame errors
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_early_start <= 1'b0;
            err_long_line <= 1'b0;
            err_long_frame <= 1'b0;
            err_short_line <= 1'b0;
            long_frame_pending <= 1'b0;
        end else if (begin_frame) begin
            err_early_start <= 1'b0;
            err_long_line <= 1'b0;
            err_long_frame <= long_frame_pending;
            err_short_line <= set_short_line;
            long_frame_pending <= 1'b0;
        end else begin
            err_early_start <= err_early_start || set_early;
            err_long_line <= err_long_line || set_long_line;
            err_short_line <= err_short_line || set_short_line;
            long_frame_pending <= decode_enable && (long_frame_pending || drop_idle);
        end
    end

    // Register the frame events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            line_start <= 1'b0;
            frame_lines_done <= 1'b0;
            pixel_valid <= 1'b0;
        end else begin
            frame_start <= begin_frame;
            line_start <= begin_line;
            frame_lines_done <= end_frame;
            pixel_valid <= emit;
        end
    end

    // Pass the pixel to the detector
    always_ff @(posedge clk) begin
        if (emit) begin
            pixel_data <= emit_padding ? 8'd0 : state == WAIT ? held_data : pix_tdata;
            pixel_column <= column;
            line_index <= line;
        end
        if (end_frame) begin
            frame_height <= height;
        end
    end

endmodule
