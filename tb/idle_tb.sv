// ============================================================================
// idle_tb.sv
// Idle activity bench of one level's netlist
// ============================================================================

`timescale 1ns/1ps

// Build with exactly one of IDLE_SLICE, IDLE_DETECTOR or IDLE_TOP defined.
module idle_tb;

  import prach_pkg::*;

  real     period_ns;
  int      reset_cycles;
  int      settle_cycles;
  int      window_cycles;
  string   saif;

  logic    clk   = 1'b0;
  logic    rst_n = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef IDLE_SLICE
  logic [SLICE_CHAINS-1:0] scan_out;
  logic                    smp_ready;
  logic [SUM_BUS_W-1:0]    sum_data, thru_out_0, thru_out_1, thru_out_2;
  logic [CMD_BUS_W-1:0]    cmd_out_data;
  logic [RSP_BUS_W-1:0]    rsp_data;

  prach_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .slice_id     (2'd0),
    .smp_valid    (1'b0),
    .smp_ready    (smp_ready),
    .smp_data     ('0),
    .smp_tag      ('0),
    .sum_data     (sum_data),
    .thru_in_0    ('0),
    .thru_in_1    ('0),
    .thru_in_2    ('0),
    .thru_out_0   (thru_out_0),
    .thru_out_1   (thru_out_1),
    .thru_out_2   (thru_out_2),
    .cmd_in_data  ('0),
    .cmd_out_data (cmd_out_data),
    .cfg_data     ('0),
    .rsp_data     (rsp_data)
  );
`elsif IDLE_DETECTOR
  logic [DETECTOR_CHAINS-1:0] scan_out;
  logic [CMD_BUS_W-1:0]       cmd_data;
  logic [RSP_BUS_W-1:0]       rsp_data;
  logic                       rep_valid;
  logic [REPORT_W-1:0]        rep_data;

  prach_detector dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .sum0_data  ('0),
    .sum1_data  ('0),
    .sum2_data  ('0),
    .sum3_data  ('0),
    .cmd_data   (cmd_data),
    .cfg_data   ('0),
    .rsp_data   (rsp_data),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_credit (1'b0)
  );
`elsif IDLE_TOP
  logic              ring_clk   = 1'b0;
  logic              ring_rst_n = 1'b0;
  logic [3:0]        smp_ready;
  logic              rpt_valid;
  logic [REPORT_W-1:0] rpt_data;
  logic [RING_W-1:0] ring_out_data;
  logic              ring_out_frame;
  logic [CHAINS-1:0] scan_out;

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp0_valid     (1'b0),
    .smp0_ready     (smp_ready[0]),
    .smp0_data      ('0),
    .smp0_tag       ('0),
    .smp1_valid     (1'b0),
    .smp1_ready     (smp_ready[1]),
    .smp1_data      ('0),
    .smp1_tag       ('0),
    .smp2_valid     (1'b0),
    .smp2_ready     (smp_ready[2]),
    .smp2_data      ('0),
    .smp2_tag       ('0),
    .smp3_valid     (1'b0),
    .smp3_ready     (smp_ready[3]),
    .smp3_data      ('0),
    .smp3_tag       ('0),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (1'b1),
    .rpt_data       (rpt_data),
    .ring_in_data   ('0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ring_clk keeps the 4.0 ns period of the workload bench
  initial forever #2.0 ring_clk = ~ring_clk;
`else
  initial $fatal(1, "define IDLE_SLICE, IDLE_DETECTOR or IDLE_TOP");
`endif

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))         period_ns     = 0.678;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))   reset_cycles  = 32;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 4000;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 4000;
    if (!$value$plusargs("saif=%s", saif))                   saif          = "idle.saif";
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    repeat (reset_cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
`ifdef IDLE_TOP
    ring_rst_n = 1'b1;
`endif

    // Activity is counted only once the reset sequencing has had time to end.
    repeat (settle_cycles) @(posedge clk);
    $dumpfile(saif);
    $dumpvars(0, dut);
    $display("IDLE window from %0.3f ns", $realtime);
    repeat (window_cycles) @(posedge clk);
    $display("IDLE window to %0.3f ns, %0d cycles of %0.3f ns", $realtime, window_cycles,
             period_ns);
    $finish;
  end

endmodule
