// Porlock-SLD top level

`default_nettype none

module porlock #(
  parameter int unsigned NUM_CANDIDATES = 10
) (
  // Clocks and resets
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        pclk,
  input  wire logic        presetn,
  input  wire logic        tck,
  input  wire logic        trst_n,

  // Pixels in
  input  wire logic [7:0]  pix_tdata,
  input  wire logic        pix_tvalid,
  input  wire logic        pix_tuser,
  input  wire logic        pix_tlast,
  output logic             pix_tready,

  // Dots out
  output logic [63:0]      dot_tdata,
  output logic             dot_tvalid,
  output logic             dot_tlast,
  input  wire logic        dot_tready,

  // APB3
  input  wire logic [11:0] apb_paddr,
  input  wire logic        apb_psel,
  input  wire logic        apb_penable,
  input  wire logic        apb_pwrite,
  input  wire logic [31:0] apb_pwdata,
  output logic      [31:0] apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // TAP
  input  wire logic        tap_tms,
  input  wire logic        tap_tdi,
  output logic             tap_tdo,
  output logic             tap_tdo_en,

  // Test
  input  wire logic        test_mode,
  input  wire logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic      [7:0]  scan_out
);

  // Resets
  logic              core_rst_n;
  logic              access_block;
  logic              preset_sync_n;
  logic              tck_rst_n;
  logic              reset_released_pclk;
  logic              reset_released_tck;

  // Configuration
  logic              decode_enable;
  logic [10:0]       cfg_frame_lines;
  logic [10:0]       cfg_line_pixels;
  logic [7:0]        cfg_peak_threshold;
  logic [7:0]        cfg_background;
  logic [4:0]        cfg_symbol_t1;
  logic [4:0]        cfg_symbol_t2;
  logic [4:0]        cfg_symbol_t3;
  logic [8:0]        cfg_pitch;
  logic [5:0]        cfg_accept;
  logic [1:0]        cfg_link_lag;
  logic [1:0]        cfg_vote_code;
  logic              commit_hold;
  logic              commit_pending;
  logic              hold_input;
  logic              ready;
  logic              ready_pclk;

  // Frames and lines
  logic              frame_start;
  logic              line_start;
  logic [10:0]       line_index;
  logic              frame_lines_done;
  logic [10:0]       frame_height;
  logic              frame_active;
  logic [10:0]       sweeps_started;
  logic              linker_idle;
  logic              pixel_valid;
  logic [7:0]        pixel_data;
  logic [10:0]       pixel_column;
  logic              err_early_start;
  logic              err_long_line;
  logic              err_long_frame;
  logic              err_short_line;
  logic              err_dropped_peaks;
  logic              peak_dropped;

  // Dots, lookups and records
  logic              dot_valid;
  logic [7:0]        dot_bin;
  logic [47:0]       dot_record;
  logic              dot_ready;
  logic              lookup_valid;
  logic [17:0]       lookup_codeword;
  logic              lookup_busy;
  logic              lookup_found;
  logic [11:0]       lookup_column;
  logic              rec_valid;
  logic [63:0]       rec_data;
  logic [4:0]        fifo_free;
  logic              frame_records_done;
  logic              trailer_sent;
  logic              frame_done;
  logic [14:0]       last_dots;
  logic [14:0]       last_decoded;
  logic [14:0]       last_flagged;
  logic [31:0]       frame_count;

  // Clear and loader
  logic              clear_start;
  logic              clear_finished;
  logic              linker_clear_done;
  logic              codebook_clear_done;
  logic              load_valid;
  logic [1:0]        load_op;
  logic [17:0]       load_codeword;
  logic [11:0]       load_column;
  logic              load_busy;
  logic              load_done;
  logic [2:0]        load_result;
  logic [7:0]        load_moves;
  logic [11:0]       codebook_count;
  logic              codebook_empty;
  logic              loader_busy;

  // Crossings to pclk
  logic              commit_request;
  logic              commit_acknowledge;
  logic              commit_enable;
  logic [10:0]       commit_frame_lines;
  logic [10:3]       commit_line_pixels;
  logic [7:0]        commit_peak_threshold;
  logic [7:0]        commit_background;
  logic [4:0]        commit_symbol_t1;
  logic [4:0]        commit_symbol_t2;
  logic [4:0]        commit_symbol_t3;
  logic [8:0]        commit_pitch;
  logic [5:0]        commit_accept;
  logic [1:0]        commit_link_lag;
  logic [1:0]        commit_vote_code;
  logic              load_request;
  logic              load_taken;
  logic              load_finished;
  logic [1:0]        load_request_op;
  logic [17:0]       load_request_codeword;
  logic [11:0]       load_request_column;
  logic [2:0]        load_response_result;
  logic [7:0]        load_response_moves;
  logic [31:0]       dropped_peaks;
  logic [4:0]        error_toggles;
  logic [131:0]      status_clk;
  logic [131:0]      status_pclk;
  logic              status_update;

  // MBIST
  logic              mbist_start_request;
  logic              mbist_start_acknowledge;
  logic              mbist_start;
  logic              mbist_running;
  logic              mbist_clear_request;
  logic              mbist_done;
  logic              mbist_pass;
  logic              mbist_refused;
  logic [15:0]       mbist_cycles;
  logic [11:0]       fail_map;
  logic [31:0]       mbist_status_clk;
  logic [31:0]       mbist_status_tck;
  logic [2:0]        group_clock;
  logic [2:0]        group_enable;
  logic              bist_men;
  logic              bist_wen;
  logic [8:0]        bist_addr;
  logic              bist_data;
  logic              bist_fail_clear;

  // Macro ports
  logic [3:0]        lb_men;
  logic [3:0]        lb_wen;
  logic [3:0][8:0]   lb_addr;
  logic [3:0][31:0]  lb_din;
  logic [3:0][31:0]  lb_dout;
  logic [3:0]        drb_men;
  logic [3:0]        drb_wen;
  logic [3:0][7:0]   drb_addr;
  logic [3:0][47:0]  drb_din;
  logic [3:0][47:0]  drb_dout;
  logic [1:0]        vb_men;
  logic [1:0]        vb_wen;
  logic [1:0][7:0]   vb_addr;
  logic [1:0][31:0]  vb_din;
  logic [1:0][31:0]  vb_dout;
  logic [1:0]        cb_men;
  logic [1:0]        cb_wen;
  logic [1:0][8:0]   cb_addr;
  logic [1:0][63:0]  cb_din;
  logic [1:0][63:0]  cb_dout;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Control and reset sequence
  porlock_control u_control (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .core_rst_n              (core_rst_n),
    .access_block            (access_block),
    .hold_input              (hold_input),
    .ready                   (ready),
    .decode_enable           (decode_enable),
    .cfg_frame_lines         (cfg_frame_lines),
    .cfg_line_pixels         (cfg_line_pixels),
    .cfg_peak_threshold      (cfg_peak_threshold),
    .cfg_background          (cfg_background),
    .cfg_symbol_t1           (cfg_symbol_t1),
    .cfg_symbol_t2           (cfg_symbol_t2),
    .cfg_symbol_t3           (cfg_symbol_t3),
    .cfg_pitch               (cfg_pitch),
    .cfg_accept              (cfg_accept),
    .cfg_link_lag            (cfg_link_lag),
    .cfg_vote_code           (cfg_vote_code),
    .commit_hold             (commit_hold),
    .commit_pending          (commit_pending),
    .frame_active            (frame_active),
    .commit_request          (commit_request),
    .commit_acknowledge      (commit_acknowledge),
    .commit_enable           (commit_enable),
    .commit_frame_lines      (commit_frame_lines),
    .commit_line_pixels      (commit_line_pixels),
    .commit_peak_threshold   (commit_peak_threshold),
    .commit_background       (commit_background),
    .commit_symbol_t1        (commit_symbol_t1),
    .commit_symbol_t2        (commit_symbol_t2),
    .commit_symbol_t3        (commit_symbol_t3),
    .commit_pitch            (commit_pitch),
    .commit_accept           (commit_accept),
    .commit_link_lag         (commit_link_lag),
    .commit_vote_code        (commit_vote_code),
    .load_request            (load_request),
    .load_taken              (load_taken),
    .load_finished           (load_finished),
    .load_request_op         (load_request_op),
    .load_request_codeword   (load_request_codeword),
    .load_request_column     (load_request_column),
    .load_response_result    (load_response_result),
    .load_response_moves     (load_response_moves),
    .load_valid              (load_valid),
    .load_op                 (load_op),
    .load_codeword           (load_codeword),
    .load_column             (load_column),
    .load_busy               (load_busy),
    .load_done               (load_done),
    .load_result             (load_result),
    .load_moves              (load_moves),
    .clear_start             (clear_start),
    .linker_clear_done       (linker_clear_done),
    .codebook_clear_done     (codebook_clear_done),
    .clear_finished          (clear_finished),
    .mbist_start_request     (mbist_start_request),
    .mbist_start_acknowledge (mbist_start_acknowledge),
    .mbist_start             (mbist_start),
    .loader_busy             (loader_busy),
    .mbist_running           (mbist_running),
    .mbist_clear_request     (mbist_clear_request),
    .peak_dropped            (peak_dropped),
    .frame_done              (frame_done),
    .err_early_start         (err_early_start),
    .err_long_line           (err_long_line),
    .err_long_frame          (err_long_frame),
    .err_short_line          (err_short_line),
    .err_dropped_peaks       (err_dropped_peaks),
    .dropped_peaks           (dropped_peaks),
    .error_toggles           (error_toggles)
  );

  // Register file
  porlock_reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (preset_sync_n)
  );

  // Carry rst_n to pclk and tck as data. The copies of the clk domain's
  // status there are cleared while it is low and kept through their own
  // domain's reset.
  porlock_sync u_reset_pclk_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_released_pclk)
  );

  porlock_sync u_reset_tck_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_released_tck)
  );

  assign status_clk = {error_toggles, dropped_peaks, last_flagged, last_decoded, last_dots, frame_count,
                       codebook_count, ready, mbist_running, codebook_empty, commit_pending, frame_active,
                       decode_enable};

  porlock_control_mirror #(.WIDTH(132)) u_status_mirror (
    .scan_en       (scan_en),
    .source_clk    (clk),
    .source_rst_n  (core_rst_n),
    .source_data   (status_clk),
    .target_clk    (pclk),
    .target_rst_n  (preset_sync_n),
    .target_clear  (!reset_released_pclk),
    .target_data   (status_pclk),
    .target_update (status_update)
  );

  // Carry the ready level on its own. It falls with every reset of the clk
  // domain, which a snapshot of the mirror may miss.
  porlock_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ready),
    .q     (ready_pclk)
  );

  porlock_regfile u_regfile (
    .pclk                  (pclk),
    .presetn               (preset_sync_n),
    .scan_en               (scan_en),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .commit_request        (commit_request),
    .commit_acknowledge    (commit_acknowledge),
    .commit_enable         (commit_enable),
    .commit_frame_lines    (commit_frame_lines),
    .commit_line_pixels    (commit_line_pixels),
    .commit_peak_threshold (commit_peak_threshold),
    .commit_background     (commit_background),
    .commit_symbol_t1      (commit_symbol_t1),
    .commit_symbol_t2      (commit_symbol_t2),
    .commit_symbol_t3      (commit_symbol_t3),
    .commit_pitch          (commit_pitch),
    .commit_accept         (commit_accept),
    .commit_link_lag       (commit_link_lag),
    .commit_vote_code      (commit_vote_code),
    .load_request          (load_request),
    .load_taken            (load_taken),
    .load_finished         (load_finished),
    .load_request_op       (load_request_op),
    .load_request_codeword (load_request_codeword),
    .load_request_column   (load_request_column),
    .load_response_result  (load_response_result),
    .load_response_moves   (load_response_moves),
    .status_update         (status_update),
    .status_decode_enable  (status_pclk[0]),
    .status_frame_active   (status_pclk[1]),
    .status_commit_pending (status_pclk[2]),
    .status_codebook_empty (status_pclk[3]),
    .status_mbist_running  (status_pclk[4]),
    .status_ready          (status_pclk[5]),
    .domain_ready          (ready_pclk && reset_released_pclk),
    .status_codebook_count (status_pclk[17:6]),
    .status_frame_count    (status_pclk[49:18]),
    .status_last_dots      (status_pclk[64:50]),
    .status_last_decoded   (status_pclk[79:65]),
    .status_last_flagged   (status_pclk[94:80]),
    .status_dropped_peaks  (status_pclk[126:95]),
    .status_error_toggles  (status_pclk[131:127])
  );

  // TAP and MBIST
  porlock_tap u_tap (
    .tck                     (tck),
    .trst_n                  (trst_n),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .tap_tms                 (tap_tms),
    .tap_tdi                 (tap_tdi),
    .tap_tdo                 (tap_tdo),
    .tap_tdo_en              (tap_tdo_en),
    .tck_rst_n               (tck_rst_n),
    .mbist_start_request     (mbist_start_request),
    .mbist_start_acknowledge (mbist_start_acknowledge),
    .mbist_status            (mbist_status_tck)
  );

  assign mbist_status_clk = {mbist_done, mbist_pass, mbist_refused, mbist_running, fail_map, mbist_cycles};

  porlock_control_mirror #(.WIDTH(32)) u_mbist_mirror (
    .scan_en       (scan_en),
    .source_clk    (clk),
    .source_rst_n  (core_rst_n),
    .source_data   (mbist_status_clk),
    .target_clk    (tck),
    .target_rst_n  (tck_rst_n),
    .target_clear  (!reset_released_tck),
    .target_data   (mbist_status_tck),
    // verilator lint_off PINCONNECTEMPTY
    .target_update ()
    // verilator lint_on PINCONNECTEMPTY
  );

  porlock_mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (mbist_start),
    .decode_enable   (decode_enable),
    .loader_busy     (loader_busy),
    .clear_request   (mbist_clear_request),
    .clear_finished  (clear_finished),
    .fail_map        (fail_map),
    .running         (mbist_running),
    .done            (mbist_done),
    .pass            (mbist_pass),
    .refused         (mbist_refused),
    .cycles          (mbist_cycles),
    .group_clock     (group_clock),
    .group_enable    (group_enable),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear)
  );

  // Pixel input and detector
  porlock_pixel_in u_pixel_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .pix_tready       (pix_tready),
    .cfg_frame_lines  (cfg_frame_lines),
    .cfg_line_pixels  (cfg_line_pixels),
    .decode_enable    (decode_enable),
    .commit_hold      (commit_hold),
    .hold_input       (hold_input),
    .sweeps_started   (sweeps_started),
    .linker_idle      (linker_idle),
    .frame_start      (frame_start),
    .line_start       (line_start),
    .line_index       (line_index),
    .frame_lines_done (frame_lines_done),
    .frame_height     (frame_height),
    .frame_active     (frame_active),
    .err_early_start  (err_early_start),
    .err_long_line    (err_long_line),
    .err_long_frame   (err_long_frame),
    .err_short_line   (err_short_line),
    .pixel_valid      (pixel_valid),
    .pixel_data       (pixel_data),
    .pixel_column     (pixel_column)
  );

  porlock_detector u_detector (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .pixel_column       (pixel_column),
    .line_index         (line_index),
    .frame_start        (frame_start),
    .cfg_line_pixels    (cfg_line_pixels),
    .cfg_peak_threshold (cfg_peak_threshold),
    .cfg_background     (cfg_background),
    .cfg_symbol_t1      (cfg_symbol_t1),
    .cfg_symbol_t2      (cfg_symbol_t2),
    .cfg_symbol_t3      (cfg_symbol_t3),
    .lb_men             (lb_men),
    .lb_wen             (lb_wen),
    .lb_addr            (lb_addr),
    .lb_din             (lb_din),
    .lb_dout            (lb_dout),
    .dot_valid          (dot_valid),
    .dot_bin            (dot_bin),
    .dot_record         (dot_record),
    .dot_ready          (dot_ready),
    .peak_dropped       (peak_dropped),
    .err_dropped_peaks  (err_dropped_peaks)
  );

  // Linker and vote
  porlock_linker #(.NUM_CANDIDATES(NUM_CANDIDATES)) u_linker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_line_pixels    (cfg_line_pixels),
    .cfg_pitch          (cfg_pitch),
    .cfg_accept         (cfg_accept),
    .cfg_link_lag       (cfg_link_lag),
    .cfg_vote_code      (cfg_vote_code),
    .frame_start        (frame_start),
    .line_start         (line_start),
    .line_index         (line_index),
    .frame_lines_done   (frame_lines_done),
    .frame_height       (frame_height),
    .dot_valid          (dot_valid),
    .dot_bin            (dot_bin),
    .dot_record         (dot_record),
    .dot_ready          (dot_ready),
    .clear_start        (clear_start),
    .clear_done         (linker_clear_done),
    .drb_men            (drb_men),
    .drb_wen            (drb_wen),
    .drb_addr           (drb_addr),
    .drb_din            (drb_din),
    .drb_dout           (drb_dout),
    .vb_men             (vb_men),
    .vb_wen             (vb_wen),
    .vb_addr            (vb_addr),
    .vb_din             (vb_din),
    .vb_dout            (vb_dout),
    .lookup_valid       (lookup_valid),
    .lookup_codeword    (lookup_codeword),
    .lookup_busy        (lookup_busy),
    .lookup_found       (lookup_found),
    .lookup_column      (lookup_column),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .fifo_free          (fifo_free),
    .frame_records_done (frame_records_done),
    .trailer_sent       (trailer_sent),
    .sweeps_started     (sweeps_started),
    .linker_idle        (linker_idle)
  );

  // Codeword lookup and loader
  porlock_codebook u_codebook (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cb_men          (cb_men),
    .cb_wen          (cb_wen),
    .cb_addr         (cb_addr),
    .cb_din          (cb_din),
    .cb_dout         (cb_dout),
    .lookup_valid    (lookup_valid),
    .lookup_codeword (lookup_codeword),
    .lookup_busy     (lookup_busy),
    .lookup_found    (lookup_found),
    .lookup_column   (lookup_column),
    .load_valid      (load_valid),
    .load_op         (load_op),
    .load_codeword   (load_codeword),
    .load_column     (load_column),
    .decode_enable   (decode_enable),
    .mbist_active    (mbist_running),
    .load_busy       (load_busy),
    .load_done       (load_done),
    .load_result     (load_result),
    .load_moves      (load_moves),
    .codebook_count  (codebook_count),
    .codebook_empty  (codebook_empty),
    .clear_start     (clear_start),
    .clear_done      (codebook_clear_done)
  );

  // Dot output
  porlock_dot_out u_dot_out (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .fifo_free          (fifo_free),
    .frame_records_done (frame_records_done),
    .trailer_sent       (trailer_sent),
    .err_early_start    (err_early_start),
    .err_long_line      (err_long_line),
    .err_long_frame     (err_long_frame),
    .err_short_line     (err_short_line),
    .err_dropped_peaks  (err_dropped_peaks),
    .dot_tdata          (dot_tdata),
    .dot_tvalid         (dot_tvalid),
    .dot_tlast          (dot_tlast),
    .dot_tready         (dot_tready),
    .frame_done         (frame_done),
    .last_dots          (last_dots),
    .last_decoded       (last_decoded),
    .last_flagged       (last_flagged),
    .frame_count        (frame_count)
  );

  // Macros. Their fail bits follow the fail map of MBIST_STATUS.
  porlock_sram #(.WORDS(512), .BITS(32)) lb0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (lb_men[0]),
    .wen             (lb_wen[0]),
    .addr            (lb_addr[0]),
    .din             (lb_din[0]),
    .dout            (lb_dout[0]),
    .bist_clock      (group_clock[0]),
    .bist_enable     (group_enable[0]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[0])
  );

  porlock_sram #(.WORDS(512), .BITS(32)) lb1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (lb_men[1]),
    .wen             (lb_wen[1]),
    .addr            (lb_addr[1]),
    .din             (lb_din[1]),
    .dout            (lb_dout[1]),
    .bist_clock      (group_clock[0]),
    .bist_enable     (group_enable[0]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[1])
  );

  porlock_sram #(.WORDS(512), .BITS(32)) lb2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (lb_men[2]),
    .wen             (lb_wen[2]),
    .addr            (lb_addr[2]),
    .din             (lb_din[2]),
    .dout            (lb_dout[2]),
    .bist_clock      (group_clock[0]),
    .bist_enable     (group_enable[0]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[2])
  );

  porlock_sram #(.WORDS(512), .BITS(32)) lb3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (lb_men[3]),
    .wen             (lb_wen[3]),
    .addr            (lb_addr[3]),
    .din             (lb_din[3]),
    .dout            (lb_dout[3]),
    .bist_clock      (group_clock[0]),
    .bist_enable     (group_enable[0]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[3])
  );

  porlock_sram #(.WORDS(256), .BITS(48)) drb0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (drb_men[0]),
    .wen             (drb_wen[0]),
    .addr            (drb_addr[0]),
    .din             (drb_din[0]),
    .dout            (drb_dout[0]),
    .bist_clock      (group_clock[1]),
    .bist_enable     (group_enable[1]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr[7:0]),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[4])
  );

  porlock_sram #(.WORDS(256), .BITS(48)) drb1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (drb_men[1]),
    .wen             (drb_wen[1]),
    .addr            (drb_addr[1]),
    .din             (drb_din[1]),
    .dout            (drb_dout[1]),
    .bist_clock      (group_clock[1]),
    .bist_enable     (group_enable[1]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr[7:0]),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[5])
  );

  porlock_sram #(.WORDS(256), .BITS(48)) drb2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (drb_men[2]),
    .wen             (drb_wen[2]),
    .addr            (drb_addr[2]),
    .din             (drb_din[2]),
    .dout            (drb_dout[2]),
    .bist_clock      (group_clock[1]),
    .bist_enable     (group_enable[1]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr[7:0]),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[6])
  );

  porlock_sram #(.WORDS(256), .BITS(48)) drb3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (drb_men[3]),
    .wen             (drb_wen[3]),
    .addr            (drb_addr[3]),
    .din             (drb_din[3]),
    .dout            (drb_dout[3]),
    .bist_clock      (group_clock[1]),
    .bist_enable     (group_enable[1]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr[7:0]),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[7])
  );

  porlock_sram #(.WORDS(512), .BITS(64)) cb0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (cb_men[0]),
    .wen             (cb_wen[0]),
    .addr            (cb_addr[0]),
    .din             (cb_din[0]),
    .dout            (cb_dout[0]),
    .bist_clock      (group_clock[2]),
    .bist_enable     (group_enable[2]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[8])
  );

  porlock_sram #(.WORDS(512), .BITS(64)) cb1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (cb_men[1]),
    .wen             (cb_wen[1]),
    .addr            (cb_addr[1]),
    .din             (cb_din[1]),
    .dout            (cb_dout[1]),
    .bist_clock      (group_clock[2]),
    .bist_enable     (group_enable[2]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[9])
  );

  porlock_sram #(.WORDS(256), .BITS(32)) vb0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (vb_men[0]),
    .wen             (vb_wen[0]),
    .addr            (vb_addr[0]),
    .din             (vb_din[0]),
    .dout            (vb_dout[0]),
    .bist_clock      (group_clock[1]),
    .bist_enable     (group_enable[1]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr[7:0]),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[10])
  );

  porlock_sram #(.WORDS(256), .BITS(32)) vb1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_block    (access_block),
    .men             (vb_men[1]),
    .wen             (vb_wen[1]),
    .addr            (vb_addr[1]),
    .din             (vb_din[1]),
    .dout            (vb_dout[1]),
    .bist_clock      (group_clock[1]),
    .bist_enable     (group_enable[1]),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr[7:0]),
    .bist_data       (bist_data),
    .bist_fail_clear (bist_fail_clear),
    .bist_fail       (fail_map[11])
  );

endmodule

`default_nettype wire
