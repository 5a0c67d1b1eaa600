// Detector centroid sums

module porlock_detector_centroid (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                window_valid,
    input  logic [4:0][7:0]     weight,
    input  logic                peak_found,

    output logic                sum_valid,
    output logic [12:0]         sum,
    output logic signed [12:0]  sum_x,
    output logic signed [12:0]  sum_y
);

    logic [10:0]              column_sum;
    logic signed [10:0]       column_moment;
    logic [4:0][10:0]         part_sum;
    logic [4:0][10:0]         part_moment;
    logic [4:0][12:0]         moment_extended;

    // Sum the new column
    assign column_sum = 11'(weight[0]) + 11'(weight[1]) + 11'(weight[2]) + 11'(weight[3]) + 11'(weight[4]);
    assign column_moment = 11'({weight[4], 1'b0}) + 11'(weight[3]) - 11'(weight[1]) - 11'({weight[0], 1'b0});

    // Shift the column sums one cycle behind the window. Each column is summed once as it
    // enters, so only five weights feed the adders in a cycle.
    always_ff @(posedge clk) begin
        if (window_valid) begin
            part_sum <= {column_sum, part_sum[4:1]};
            part_moment <= {column_moment, part_moment[4:1]};
        end
    end

    // Add the five columns
    always_comb begin
        for (int k = 0; k < 5; k++) begin
            moment_extended[k] = {{2{part_moment[k][10]}}, part_moment[k]};
        end
    end

    always_ff @(posedge clk) begin
        sum <= 13'(part_sum[0]) + 13'(part_sum[1]) + 13'(part_sum[2]) + 13'(part_sum[3]) + 13'(part_sum[4]);
        sum_x <= 13'({part_sum[4], 1'b0}) + 13'(part_sum[3]) - 13'(part_sum[1]) - 13'({part_sum[0], 1'b0});
        sum_y <= moment_extended[0] + moment_extended[1] + moment_extended[2] + moment_extended[3] + moment_extended[4];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= peak_found;
        end
    end

endmodule
