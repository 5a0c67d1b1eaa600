// Detector centroid dividers

module porlock_detector_divider (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               sum_valid,
    input  logic [12:0]        sum,
    input  logic signed [12:0] sum_x,
    input  logic signed [12:0] sum_y,

    output logic               offset_valid,
    output logic [5:0]         offset_x,
    output logic [5:0]         offset_y
);

    logic [3:0]       valid;
    logic [3:0][12:0] divisor;
    logic [3:0][12:0] remainder_x;
    logic [3:0][12:0] remainder_y;
    logic [3:0]       negative_x;
    logic [3:0]       negative_y;

    logic [12:0]      first_divisor;
    logic [12:0]      magnitude_x;
    logic [12:0]      magnitude_y;
    logic             bit_x;
    logic             bit_y;
    logic [3:0][13:0] shifted_x;
    logic [3:0][13:0] shifted_y;
    logic [3:0]       step_x;
    logic [3:0]       step_y;
    logic [4:0]       last_x;
    logic [4:0]       last_y;

    // Divide by 1 when S is 0, which gives 0 because Sx and Sy are then 0 as well
    assign first_divisor = sum == 13'd0 ? 13'd1 : sum;
    assign magnitude_x = sum_x < 0 ? -sum_x : sum_x;
    assign magnitude_y = sum_y < 0 ? -sum_y : sum_y;

    // Find quotient bit 4, from |Sx| against S because |Sx| < 2S
    assign bit_x = magnitude_x >= first_divisor;
    assign bit_y = magnitude_y >= first_divisor;

    // Find quotient bits 3 to 0
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            shifted_x[k] = {remainder_x[k], 1'b0};
            shifted_y[k] = {remainder_y[k], 1'b0};
            step_x[k] = shifted_x[k] >= {1'b0, divisor[k]};
            step_y[k] = shifted_y[k] >= {1'b0, divisor[k]};
        end
    end

    // Step the stages
    always_ff @(posedge clk) begin
        divisor[0] <= first_divisor;
        remainder_x[0] <= bit_x ? magnitude_x - first_divisor : magnitude_x;
        remainder_y[0] <= bit_y ? magnitude_y - first_divisor : magnitude_y;
        negative_x[0] <= sum_x < 0;
        negative_y[0] <= sum_y < 0;
        for (int k = 1; k < 4; k++) begin
            divisor[k] <= divisor[k - 1];
            remainder_x[k] <= 13'(step_x[k - 1] ? shifted_x[k - 1] - {1'b0, divisor[k - 1]} : shifted_x[k - 1]);
            remainder_y[k] <= 13'(step_y[k - 1] ? shifted_y[k - 1] - {1'b0, divisor[k - 1]} : shifted_y[k - 1]);
            negative_x[k] <= negative_x[k - 1];
            negative_y[k] <= negative_y[k - 1];
        end
    end

    // Collect the quotient bits, one more a stage
    for (genvar k = 0; k < 4; k++) begin : stage
        logic [k:0] quotient_x;
        logic [k:0] quotient_y;

        if (k == 0) begin : first
            always_ff @(posedge clk) begin
                quotient_x <= bit_x;
                quotient_y <= bit_y;
            end
        end else begin : next
            always_ff @(posedge clk) begin
                quotient_x <= {stage[k - 1].quotient_x, step_x[k - 1]};
                quotient_y <= {stage[k - 1].quotient_y, step_y[k - 1]};
            end
        end
    end

    // Apply the sign to the last quotient
    assign last_x = {stage[3].quotient_x, step_x[3]};
    assign last_y = {stage[3].quotient_y, step_y[3]};

    always_ff @(posedge clk) begin
        offset_x <= negative_x[3] ? -{1'b0, last_x} : {1'b0, last_x};
        offset_y <= negative_y[3] ? -{1'b0, last_y} : {1'b0, last_y};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 4'd0;
            offset_valid <= 1'b0;
        end else begin
            valid <= {valid[2:0], sum_valid};
            offset_valid <= valid[3];
        end
    end

endmodule
