// ============================================================================
// prach_detector.sv
// Detector partition top
// ============================================================================

module prach_detector
  import prach_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,
  input  logic [SUM_BUS_W-1:0] sum0_data,
  input  logic [SUM_BUS_W-1:0] sum1_data,
  input  logic [SUM_BUS_W-1:0] sum2_data,
  input  logic [SUM_BUS_W-1:0] sum3_data,
  output logic [CMD_BUS_W-1:0] cmd_data,
  input  logic [CFG_BUS_W-1:0] cfg_data,
  output logic [RSP_BUS_W-1:0] rsp_data,
  output logic                 rep_valid,
  output logic [REPORT_W-1:0]  rep_data,
  input  logic                 rep_credit
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Clock gates pass every edge in test
  logic test_enable;
  assign test_enable = scan_en | test_mode;

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]        done_valid;
  logic [SLICES-1:0][1:0]   done_occasion;
  logic [SLICES-1:0][3:0]   done_slot;
  logic [SLICES-1:0]        done_error;
  logic [SLICES-1:0]        first_update;
  logic                     cancel_sent;
  logic                     disagree;
  logic [1:0]               answer_window;
  logic [SLICES-1:0]        answer_empty;

  logic                     beat_valid;
  logic                     beat_updated;
  logic [7:0]               beat_bin;
  logic [COMBINED_W-1:0]    beat_value;
  logic                     update_written;

  logic                     read_valid;
  logic [6:0]               read_addr;
  logic                     read_data_valid;
  logic [63:0]              read_data;

  logic [6:0]               window_count;
  logic [7:0]               window_length_m1;
  logic [7:0]               thr_mult;
  logic [23:0]              thr_min;
  logic [3:0]               max_det;
  logic [15:0]              timeout;

  logic [1:0]               occasion;
  logic                     occasion_start;
  logic                     busy;
  logic                     status_timeout;
  logic                     status_mismatch;
  logic                     status_answer;

  logic                     noise_valid;
  logic [31:0]              noise;
  logic [32:0]              threshold;

  logic                     search_ready;
  logic                     search_start;
  logic                     search_read_valid;
  logic [6:0]               search_read_addr;
  logic                     search_done;
  logic                     search_found;
  logic [7:0]               peak_bin;
  logic [COMBINED_W-1:0]    peak_value;
  logic [5:0]               peak_window;

  logic                     interp_start;
  logic                     interp_read_valid;
  logic [6:0]               interp_read_addr;
  logic                     interp_done;
  logic [4:0]               fraction;

  logic                     request_valid;
  logic [2:0]               request_kind;
  logic [1:0]               request_occasion;
  logic [7:0]               request_bin;
  logic [4:0]               request_fraction;
  logic [3:0]               request_slot;
  logic                     request_ready;

  logic                     coef_read;
  logic [6:0]               coef_addr;
  logic                     coef_valid;
  logic                     kernel_write;
  logic                     kernel_read;
  logic [6:0]               kernel_addr;
  logic [63:0]              kernel_wdata;
  logic                     kernel_rdata_valid;
  logic [63:0]              kernel_rdata;

  logic                     report_valid;
  logic [REPORT_W-1:0]      report_data;
  logic                     report_ready;

  // --------------------------------------------------------------------------
  // Sums in
  // --------------------------------------------------------------------------

  det_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .sum_data      ({sum3_data, sum2_data, sum1_data, sum0_data}),
    .done_valid    (done_valid),
    .done_occasion (done_occasion),
    .done_slot     (done_slot),
    .done_error    (done_error),
    .cancel_sent   (cancel_sent),
    .first_update  (first_update),
    .window        (answer_window),
    .window_occasion (occasion),
    .empty         (answer_empty),
    .out_valid     (beat_valid),
    .out_updated   (beat_updated),
    .out_bin       (beat_bin),
    .out_value     (beat_value),
    .disagree      (disagree)
  );

  det_profile u_profile (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .occasion        (occasion),
    .beat_valid      (beat_valid),
    .beat_updated    (beat_updated),
    .beat_bin        (beat_bin),
    .beat_value      (beat_value),
    .update_written  (update_written),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  det_noise u_noise (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (occasion_start),
    .beat_valid   (beat_valid),
    .beat_updated (beat_updated),
    .beat_value   (beat_value),
    .thr_mult     (thr_mult),
    .thr_min      (thr_min),
    .noise_valid  (noise_valid),
    .noise        (noise),
    .threshold    (threshold)
  );

  // --------------------------------------------------------------------------
  // Search and interpolation
  // --------------------------------------------------------------------------

  // The two never read in the same cycle
  assign read_valid = search_read_valid || interp_read_valid;
  assign read_addr  = search_read_valid ? search_read_addr : interp_read_addr;

  det_search u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .prepare          (occasion_start),
    .window_count     (window_count),
    .window_length_m1 (window_length_m1),
    .ready            (search_ready),
    .start            (search_start),
    .threshold        (threshold),
    .read_valid       (search_read_valid),
    .read_addr        (search_read_addr),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .done             (search_done),
    .found            (search_found),
    .peak_bin         (peak_bin),
    .peak_value       (peak_value),
    .peak_window      (peak_window)
  );

  det_interp u_interp (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (interp_start),
    .peak_bin        (peak_bin),
    .peak_value      (peak_value),
    .read_valid      (interp_read_valid),
    .read_addr       (interp_read_addr),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .done            (interp_done),
    .fraction        (fraction)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  det_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .done_valid      (done_valid),
    .done_occasion   (done_occasion),
    .done_slot       (done_slot),
    .done_error      (done_error),
    .max_det         (max_det),
    .timeout         (timeout),
    .busy            (busy),
    .status_timeout  (status_timeout),
    .status_mismatch (status_mismatch),
    .status_answer   (status_answer),
    .occasion        (occasion),
    .occasion_start  (occasion_start),
    .noise_valid     (noise_valid),
    .noise           (noise),
    .search_ready    (search_ready),
    .search_start    (search_start),
    .search_done     (search_done),
    .search_found    (search_found),
    .peak_bin        (peak_bin),
    .peak_value      (peak_value),
    .peak_window     (peak_window),
    .interp_start    (interp_start),
    .interp_done     (interp_done),
    .fraction        (fraction),
    .update_written  (update_written),
    .answer_window   (answer_window),
    .cancel_sent     (cancel_sent),
    .answer_empty    (answer_empty),
    .combiner_error  (disagree),
    .cmd_valid       (request_valid),
    .cmd_kind        (request_kind),
    .cmd_occasion    (request_occasion),
    .cmd_bin         (request_bin),
    .cmd_fraction    (request_fraction),
    .cmd_slot        (request_slot),
    .cmd_ready       (request_ready),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .report_ready    (report_ready)
  );

  // --------------------------------------------------------------------------
  // Commands, kernels and reports
  // --------------------------------------------------------------------------

  det_kernel u_kernel (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .coef_read       (coef_read),
    .coef_addr       (coef_addr),
    .coef_valid      (coef_valid),
    .reg_write       (kernel_write),
    .reg_read        (kernel_read),
    .reg_addr        (kernel_addr),
    .reg_wdata       (kernel_wdata),
    .reg_rdata_valid (kernel_rdata_valid),
    .rdata           (kernel_rdata)
  );

  det_cancel_tx u_cancel_tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .request_valid    (request_valid),
    .request_kind     (request_kind),
    .request_occasion (request_occasion),
    .request_bin      (request_bin),
    .request_fraction (request_fraction),
    .request_slot     (request_slot),
    .request_ready    (request_ready),
    .coef_read        (coef_read),
    .coef_addr        (coef_addr),
    .coef_valid       (coef_valid),
    .coef_data        (kernel_rdata),
    .cmd_data         (cmd_data),
    .cancel_sent      (cancel_sent)
  );

  det_report u_report (
    .clk          (clk),
    .rst_n        (rst_n),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .rep_credit   (rep_credit),
    .rep_valid    (rep_valid),
    .rep_data     (rep_data)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  det_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_data           (cfg_data),
    .rsp_data           (rsp_data),
    .window_count       (window_count),
    .window_length_m1   (window_length_m1),
    .thr_mult           (thr_mult),
    .thr_min            (thr_min),
    .max_det            (max_det),
    .timeout            (timeout),
    .kernel_write       (kernel_write),
    .kernel_read        (kernel_read),
    .kernel_addr        (kernel_addr),
    .kernel_wdata       (kernel_wdata),
    .kernel_rdata_valid (kernel_rdata_valid),
    .kernel_rdata       (kernel_rdata),
    .busy               (busy),
    .status_set         ({status_answer, disagree, status_mismatch, status_timeout}),
    .cancel_sent        (cancel_sent),
    .first_update       (first_update)
  );

endmodule
