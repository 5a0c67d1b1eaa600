// Dot detector

module porlock_detector (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             pixel_valid,
    input  logic [7:0]       pixel_data,
    input  logic [10:0]      pixel_column,
    input  logic [10:0]      line_index,
    input  logic             frame_start,

    input  logic [10:0]      cfg_line_pixels,
    input  logic [7:0]       cfg_peak_threshold,
    input  logic [7:0]       cfg_background,
    input  logic [4:0]       cfg_symbol_t1,
    input  logic [4:0]       cfg_symbol_t2,
    input  logic [4:0]       cfg_symbol_t3,

    output logic [3:0]       lb_men,
    output logic [3:0]       lb_wen,
    output logic [3:0][8:0]  lb_addr,
    output logic [3:0][31:0] lb_din,
    input  logic [3:0][31:0] lb_dout,

    output logic             dot_valid,
    output logic [7:0]       dot_bin,
    output logic [47:0]      dot_record,
    input  logic             dot_ready,

    output logic             peak_dropped,
    output logic             err_dropped_peaks
);

    logic                 window_valid;
    logic                 window_test;
    logic [10:0]          window_column;
    logic [9:0]           window_row;
    logic [4:0][4:0][7:0] window;
    logic [4:0][7:0]      weight;

    logic                 peak_found;
    logic                 peak_suppressed;
    logic [10:0]          peak_column;
    logic [9:0]           peak_row;
    logic [7:0]           peak_value;
    logic                 peak_first;
    logic [23:0]          peak_half;

    logic                 sum_valid;
    logic [12:0]          sum;
    logic signed [12:0]   sum_x;
    logic signed [12:0]   sum_y;
    logic [1:0]           symbol;

    logic                 offset_valid;
    logic [5:0]           offset_x;
    logic [5:0]           offset_y;

    logic                 push;
    logic [7:0]           push_bin;
    logic [33:0]          push_fields;
    logic [33:0]          dot_fields;

    porlock_detector_window u_window (
        .clk              (clk),
        .rst_n            (rst_n),
        .pixel_valid      (pixel_valid),
        .pixel_data       (pixel_data),
        .pixel_column     (pixel_column),
        .line_index       (line_index),
        .cfg_line_pixels  (cfg_line_pixels),
        .cfg_background   (cfg_background),
        .lb_men           (lb_men),
        .lb_wen           (lb_wen),
        .lb_addr          (lb_addr),
        .lb_din           (lb_din),
        .lb_dout          (lb_dout),
        .window_valid     (window_valid),
        .window_test      (window_test),
        .window_column    (window_column),
        .window_row       (window_row),
        .window           (window),
        .weight           (weight)
    );

    porlock_detector_peak u_peak (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_peak_threshold (cfg_peak_threshold),
        .window_valid       (window_valid),
        .window_test        (window_test),
        .window_column      (window_column),
        .window_row         (window_row),
        .window             (window),
        .peak_found         (peak_found),
        .peak_suppressed    (peak_suppressed),
        .peak_column        (peak_column),
        .peak_row           (peak_row),
        .peak_value         (peak_value),
        .peak_first         (peak_first),
        .peak_half          (peak_half)
    );

    porlock_detector_centroid u_centroid (
        .clk          (clk),
        .rst_n        (rst_n),
        .window_valid (window_valid),
        .weight       (weight),
        .peak_found   (peak_found),
        .sum_valid    (sum_valid),
        .sum          (sum),
        .sum_x        (sum_x),
        .sum_y        (sum_y)
    );

    porlock_detector_symbol u_symbol (
        .clk           (clk),
        .cfg_symbol_t1 (cfg_symbol_t1),
        .cfg_symbol_t2 (cfg_symbol_t2),
        .cfg_symbol_t3 (cfg_symbol_t3),
        .peak_half     (peak_half),
        .symbol        (symbol)
    );

    porlock_detector_divider u_divider (
        .clk          (clk),
        .rst_n        (rst_n),
        .sum_valid    (sum_valid),
        .sum          (sum),
        .sum_x        (sum_x),
        .sum_y        (sum_y),
        .offset_valid (offset_valid),
        .offset_x     (offset_x),
        .offset_y     (offset_y)
    );

    porlock_detector_bin u_bin (
        .clk               (clk),
        .rst_n             (rst_n),
        .cfg_line_pixels   (cfg_line_pixels),
        .frame_start       (frame_start),
        .peak_suppressed   (peak_suppressed),
        .peak_column       (peak_column),
        .peak_row          (peak_row),
        .peak_value        (peak_value),
        .peak_first        (peak_first),
        .sum_valid         (sum_valid),
        .symbol            (symbol),
        .offset_valid      (offset_valid),
        .offset_x          (offset_x),
        .offset_y          (offset_y),
        .push              (push),
        .push_bin          (push_bin),
        .push_fields       (push_fields),
        .peak_dropped      (peak_dropped),
        .err_dropped_peaks (err_dropped_peaks)
    );

    // A dot is pushed 9 cycles after the pixel that completes its window. The queue holds it
    // for at most 5 more cycles, so that the linker writes it by cycle 15.
    porlock_detector_queue #(
        .WIDTH (42)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (push),
        .push_data ({push_bin, push_fields}),
        .out_valid (dot_valid),
        .out_data  ({dot_bin, dot_fields}),
        .out_ready (dot_ready)
    );

    // Assemble the dot-row record
    assign dot_record = {1'b1, dot_fields[33:8], 13'd0, dot_fields[7:0]};

endmodule
