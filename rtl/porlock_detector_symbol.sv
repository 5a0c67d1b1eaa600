// Detector symbol

module porlock_detector_symbol (
    input  logic        clk,

    input  logic [4:0]  cfg_symbol_t1,
    input  logic [4:0]  cfg_symbol_t2,
    input  logic [4:0]  cfg_symbol_t3,

    input  logic [23:0] peak_half,
    output logic [1:0]  symbol
);

    logic [4:0] size;
    logic [4:0] count;

    // Count the pixels at or above half the peak, the centre included
    always_comb begin
        count = 5'd1;
        for (int p = 0; p < 24; p++) begin
            count = count + 5'(peak_half[p]);
        end
    end

    always_ff @(posedge clk) begin
        size <= count;
    end

    assign symbol = 2'(size >= cfg_symbol_t1) + 2'(size >= cfg_symbol_t2) + 2'(size >= cfg_symbol_t3);

endmodule
