// Detector bin assignment

module porlock_detector_bin (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [10:0] cfg_line_pixels,
    input  logic        frame_start,

    input  logic        peak_suppressed,
    input  logic [10:0] peak_column,
    input  logic [9:0]  peak_row,
    input  logic [7:0]  peak_value,
    input  logic        peak_first,

    input  logic        sum_valid,
    input  logic [1:0]  symbol,

    input  logic        offset_valid,
    input  logic [5:0]  offset_x,
    input  logic [5:0]  offset_y,

    output logic        push,
    output logic [7:0]  push_bin,
    output logic [33:0] push_fields,

    output logic        peak_dropped,
    output logic        err_dropped_peaks
);

    logic [10:0] dot_column;
    logic [9:0]  dot_row;
    logic [7:0]  dot_value;
    logic        dot_first;
    logic [1:0]  dot_symbol;
    logic [7:0]  last_bin;
    logic [5:0]  suppressed;

    logic [10:0] x_high;
    logic [7:0]  bin;
    logic [7:0]  next_bin;
    logic        shifted;
    logic        drop;

    // Take the peak over once its sums are formed, before the next peak replaces it
    always_ff @(posedge clk) begin
        if (sum_valid) begin
            dot_column <= peak_column;
            dot_row <= peak_row;
            dot_value <= peak_value;
            dot_first <= peak_first;
            dot_symbol <= symbol;
        end
    end

    // Find the bin of x
    assign x_high = dot_column + {{9{offset_x[5]}}, offset_x[5:4]};
    assign bin = x_high[10:3];
    assign next_bin = last_bin + 8'd1;

    // Shift or drop a crowded dot
    always_comb begin
        shifted = 1'b0;
        drop = 1'b0;
        push_bin = bin;
        if (!dot_first && bin <= last_bin) begin
            shifted = 1'b1;
            push_bin = next_bin;
            drop = bin != last_bin || {next_bin, 3'b000} >= cfg_line_pixels;
        end
    end

    assign push = offset_valid && !drop;
    assign push_fields = {x_high[2:0], offset_x[3:0], shifted, dot_row, offset_y, dot_symbol, dot_value};

    always_ff @(posedge clk) begin
        if (push) begin
            last_bin <= push_bin;
        end
    end

    // Report suppressed peaks at the depth of bin drops, so that two drops never share a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            suppressed <= 6'd0;
            peak_dropped <= 1'b0;
            err_dropped_peaks <= 1'b0;
        end else begin
            suppressed <= {suppressed[4:0], peak_suppressed};
            peak_dropped <= suppressed[5] || offset_valid && drop;
            err_dropped_peaks <= !frame_start && (err_dropped_peaks || peak_dropped);
        end
    end

endmodule
