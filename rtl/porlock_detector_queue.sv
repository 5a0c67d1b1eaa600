// Detector write queue

module porlock_detector_queue #(
    parameter int WIDTH = 42
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             pop;
    logic             tail_valid;
    logic [WIDTH-1:0] tail_data;

    assign pop = out_valid && out_ready;

    // Refill the head from the tail, or from the input when the tail is empty
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (pop || !out_valid) begin
            out_valid <= tail_valid || push;
            tail_valid <= tail_valid && push;
        end else begin
            tail_valid <= tail_valid || push;
        end
    end

    always_ff @(posedge clk) begin
        if (pop || !out_valid) begin
            out_data <= tail_valid ? tail_data : push_data;
        end
        if (push && (tail_valid || out_valid && !pop)) begin
            tail_data <= push_data;
        end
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

    // Check for overflow
    assert property (@(posedge clk) disable iff (checks_off)
        push |-> !(tail_valid && out_valid && !pop));

    // Check the wait bound
    assert property (@(posedge clk) disable iff (checks_off)
        out_valid |-> 3'(out_valid) + 3'(tail_valid)
            <= 3'($past(push, 1)) + 3'($past(push, 2)) + 3'($past(push, 3)) + 3'($past(push, 4)) + 3'($past(push, 5)));

endmodule
