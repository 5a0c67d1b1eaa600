// Detector peak test and suppression

module porlock_detector_peak (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic [7:0]           cfg_peak_threshold,

    input  logic                 window_valid,
    input  logic                 window_test,
    input  logic [10:0]          window_column,
    input  logic [9:0]           window_row,
    input  logic [4:0][4:0][7:0] window,

    output logic                 peak_found,
    output logic                 peak_suppressed,
    output logic [10:0]          peak_column,
    output logic [9:0]           peak_row,
    output logic [7:0]           peak_value,
    output logic                 peak_first,
    output logic [23:0]          peak_half
);

    logic [7:0]  centre;
    logic        maximum;
    logic        peak;
    logic        suppress;
    logic [23:0] half;
    logic        row_has_peak;
    logic [2:0]  distance;

    assign centre = window[2][2];

    // Test the centre for a peak
    always_comb begin
        maximum = centre > cfg_peak_threshold;
        for (int j = 0; j < 5; j++) begin
            for (int i = 0; i < 5; i++) begin
                if (j < 2 || j == 2 && i < 2) begin
                    maximum = maximum && centre >= window[j][i];
                end else if (j > 2 || i > 2) begin
                    maximum = maximum && centre > window[j][i];
                end
            end
        end
    end

    // Mark the pixels at or above half the centre
    always_comb begin
        for (int p = 0; p < 24; p++) begin
            half[p] = {window[(p + p / 12) / 5][(p + p / 12) % 5], 1'b0} >= {1'b0, centre};
        end
    end

    // Suppress close peaks in a row
    assign peak = window_valid && window_test && maximum;
    assign suppress = row_has_peak && distance != 3'd7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_has_peak <= 1'b0;
            distance <= 3'd7;
        end else if (window_valid && !window_test) begin
            row_has_peak <= 1'b0;
        end else if (peak && !suppress) begin
            row_has_peak <= 1'b1;
            distance <= 3'd1;
        end else if (window_valid && distance != 3'd7) begin
            distance <= distance + 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_found <= 1'b0;
            peak_suppressed <= 1'b0;
        end else begin
            peak_found <= peak && !suppress;
            peak_suppressed <= peak && suppress;
        end
    end

    // Hold the accepted peak for the later stages. Accepted peaks are at least 5 cycles
    // apart, which the assertion below checks.
    always_ff @(posedge clk) begin
        if (peak && !suppress) begin
            peak_column <= window_column;
            peak_row <= window_row;
            peak_value <= centre;
            peak_first <= !row_has_peak;
        end
        peak_half <= half;
    end

    // Hold the checks off until the core reset has been low once, because it is
    // X or random until the synchronizer first drives it. The checks read it
    // through checks_off, which keeps Verilator from flagging a reset used both
    // synchronously and asynchronously.
    logic reset_seen = 1'b0;
    logic checks_off;

    initial begin
        wait (!rst_n);
        reset_seen = 1'b1;
    end

    assign checks_off = !rst_n || !reset_seen;

    // Check the peak spacing
    assert property (@(posedge clk) disable iff (checks_off)
        peak_found |-> !$past(peak_found, 1) && !$past(peak_found, 2) && !$past(peak_found, 3) && !$past(peak_found, 4));

endmodule
