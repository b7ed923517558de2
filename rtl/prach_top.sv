// ============================================================================
// prach_top.sv
// Dahlonega-PRACH top level
// ============================================================================

module prach_top
  import prach_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  input  logic                smp0_valid,
  output logic                smp0_ready,
  input  logic [63:0]         smp0_data,
  input  logic [TAG_W-1:0]    smp0_tag,
  input  logic                smp1_valid,
  output logic                smp1_ready,
  input  logic [63:0]         smp1_data,
  input  logic [TAG_W-1:0]    smp1_tag,
  input  logic                smp2_valid,
  output logic                smp2_ready,
  input  logic [63:0]         smp2_data,
  input  logic [TAG_W-1:0]    smp2_tag,
  input  logic                smp3_valid,
  output logic                smp3_ready,
  input  logic [63:0]         smp3_data,
  input  logic [TAG_W-1:0]    smp3_tag,

  output logic                rpt_valid,
  input  logic                rpt_ready,
  output logic [REPORT_W-1:0] rpt_data,

  input  logic [RING_W-1:0]   ring_in_data,
  input  logic                ring_in_frame,
  output logic [RING_W-1:0]   ring_out_data,
  output logic                ring_out_frame,

  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic [3:0] slice_rst_n;
  logic       detector_rst_n;
  logic       top_rst_n;
  logic       ring_side_rst_n;

  top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .slice_rst_n     (slice_rst_n),
    .detector_rst_n  (detector_rst_n),
    .top_rst_n       (top_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  // ------------------------------------------------------------------------
  // Partition buses
  // ------------------------------------------------------------------------

  // Nets that pass through a slice without a register are declared per slice.
  // One array along the chain would look like a combinational loop to the
  // simulator.
  logic [SUM_BUS_W-1:0] slice0_sum;
  logic [SUM_BUS_W-1:0] slice1_sum;
  logic [SUM_BUS_W-1:0] slice2_sum;
  logic [SUM_BUS_W-1:0] slice3_sum;
  logic [SUM_BUS_W-1:0] slice0_thru_out [3];
  logic [SUM_BUS_W-1:0] slice1_thru_out [3];
  logic [SUM_BUS_W-1:0] slice2_thru_out [3];
  logic [SUM_BUS_W-1:0] slice3_thru_out [3];
  logic [CMD_BUS_W-1:0] slice0_cmd_out;
  logic [CMD_BUS_W-1:0] slice1_cmd_out;
  logic [CMD_BUS_W-1:0] slice2_cmd_out;
  logic [CMD_BUS_W-1:0] slice3_cmd_out;
  logic [CMD_BUS_W-1:0] detector_cmd;

  logic [CFG_BUS_W-1:0] hub_cfg;
  logic [CFG_BUS_W-1:0] slice_cfg [4];
  logic [RSP_BUS_W-1:0] slice_rsp [4];
  logic [RSP_BUS_W-1:0] detector_rsp;
  logic [RSP_BUS_W-1:0] hub_rsp   [5];

  logic                 rep_valid;
  logic [REPORT_W-1:0]  rep_data;
  logic                 rep_credit;
  logic [5:0]           queue_count;

  // ------------------------------------------------------------------------
  // Sum stations
  // ------------------------------------------------------------------------

  logic [SUM_BUS_W-1:0] sum0_ch12;
  logic [SUM_BUS_W-1:0] sum0_ch23;
  logic [SUM_BUS_W-1:0] sum1_ch23;

  top_station #(.WIDTH(SUM_BUS_W)) u_station_sum0_ch12 (
    .clk     (clk),
    .bus_in  (slice1_thru_out[0]),
    .bus_out (sum0_ch12)
  );

  top_station #(.WIDTH(SUM_BUS_W)) u_station_sum0_ch23 (
    .clk     (clk),
    .bus_in  (slice2_thru_out[1]),
    .bus_out (sum0_ch23)
  );

  top_station #(.WIDTH(SUM_BUS_W)) u_station_sum1_ch23 (
    .clk     (clk),
    .bus_in  (slice2_thru_out[0]),
    .bus_out (sum1_ch23)
  );

  // ------------------------------------------------------------------------
  // Command stations
  // ------------------------------------------------------------------------

  logic [CMD_BUS_W-1:0] cmd_ch23;
  logic [CMD_BUS_W-1:0] cmd_ch12;

  top_station #(.WIDTH(CMD_BUS_W)) u_station_cmd_ch23 (
    .clk     (clk),
    .bus_in  (slice3_cmd_out),
    .bus_out (cmd_ch23)
  );

  top_station #(.WIDTH(CMD_BUS_W)) u_station_cmd_ch12 (
    .clk     (clk),
    .bus_in  (slice2_cmd_out),
    .bus_out (cmd_ch12)
  );

  // ------------------------------------------------------------------------
  // Configuration bus, west along the south channel
  // ------------------------------------------------------------------------

  top_station #(.WIDTH(CFG_BUS_W)) u_station_cfg_s3 (
    .clk     (clk),
    .bus_in  (hub_cfg),
    .bus_out (slice_cfg[3])
  );

  top_station #(.WIDTH(CFG_BUS_W)) u_station_cfg_s2 (
    .clk     (clk),
    .bus_in  (slice_cfg[3]),
    .bus_out (slice_cfg[2])
  );

  top_station #(.WIDTH(CFG_BUS_W)) u_station_cfg_s1 (
    .clk     (clk),
    .bus_in  (slice_cfg[2]),
    .bus_out (slice_cfg[1])
  );

  top_station #(.WIDTH(CFG_BUS_W)) u_station_cfg_s0 (
    .clk     (clk),
    .bus_in  (slice_cfg[1]),
    .bus_out (slice_cfg[0])
  );

  // ------------------------------------------------------------------------
  // Response buses, east to the hub
  // ------------------------------------------------------------------------

  // Each response chain has a station beside every configuration station
  // that it passes, named after that position.
  logic [RSP_BUS_W-1:0] rsp0_s0;
  logic [RSP_BUS_W-1:0] rsp0_s1;
  logic [RSP_BUS_W-1:0] rsp0_s2;
  logic [RSP_BUS_W-1:0] rsp1_s1;
  logic [RSP_BUS_W-1:0] rsp1_s2;
  logic [RSP_BUS_W-1:0] rsp2_s2;

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp0_s0 (
    .clk     (clk),
    .bus_in  (slice_rsp[0]),
    .bus_out (rsp0_s0)
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp0_s1 (
    .clk     (clk),
    .bus_in  (rsp0_s0),
    .bus_out (rsp0_s1)
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp0_s2 (
    .clk     (clk),
    .bus_in  (rsp0_s1),
    .bus_out (rsp0_s2)
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp0_s3 (
    .clk     (clk),
    .bus_in  (rsp0_s2),
    .bus_out (hub_rsp[0])
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp1_s1 (
    .clk     (clk),
    .bus_in  (slice_rsp[1]),
    .bus_out (rsp1_s1)
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp1_s2 (
    .clk     (clk),
    .bus_in  (rsp1_s1),
    .bus_out (rsp1_s2)
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp1_s3 (
    .clk     (clk),
    .bus_in  (rsp1_s2),
    .bus_out (hub_rsp[1])
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp2_s2 (
    .clk     (clk),
    .bus_in  (slice_rsp[2]),
    .bus_out (rsp2_s2)
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp2_s3 (
    .clk     (clk),
    .bus_in  (rsp2_s2),
    .bus_out (hub_rsp[2])
  );

  top_station #(.WIDTH(RSP_BUS_W)) u_station_rsp3_s3 (
    .clk     (clk),
    .bus_in  (slice_rsp[3]),
    .bus_out (hub_rsp[3])
  );

  assign hub_rsp[4] = detector_rsp;

  // ------------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------------

  prach_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .slice_id     (2'd0),
    .smp_valid    (smp0_valid),
    .smp_ready    (smp0_ready),
    .smp_data     (smp0_data),
    .smp_tag      (smp0_tag),
    .sum_data     (slice0_sum),
    .thru_in_0    ('0),
    .thru_in_1    ('0),
    .thru_in_2    ('0),
    .thru_out_0   (slice0_thru_out[0]),
    .thru_out_1   (slice0_thru_out[1]),
    .thru_out_2   (slice0_thru_out[2]),
    .cmd_in_data  (slice1_cmd_out),
    .cmd_out_data (slice0_cmd_out),
    .cfg_data     (slice_cfg[0]),
    .rsp_data     (slice_rsp[0])
  );

  prach_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .slice_id     (2'd1),
    .smp_valid    (smp1_valid),
    .smp_ready    (smp1_ready),
    .smp_data     (smp1_data),
    .smp_tag      (smp1_tag),
    .sum_data     (slice1_sum),
    .thru_in_0    (slice0_sum),
    .thru_in_1    (slice0_thru_out[0]),
    .thru_in_2    (slice0_thru_out[1]),
    .thru_out_0   (slice1_thru_out[0]),
    .thru_out_1   (slice1_thru_out[1]),
    .thru_out_2   (slice1_thru_out[2]),
    .cmd_in_data  (cmd_ch12),
    .cmd_out_data (slice1_cmd_out),
    .cfg_data     (slice_cfg[1]),
    .rsp_data     (slice_rsp[1])
  );

  prach_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .slice_id     (2'd2),
    .smp_valid    (smp2_valid),
    .smp_ready    (smp2_ready),
    .smp_data     (smp2_data),
    .smp_tag      (smp2_tag),
    .sum_data     (slice2_sum),
    .thru_in_0    (slice1_sum),
    .thru_in_1    (sum0_ch12),
    .thru_in_2    (slice1_thru_out[1]),
    .thru_out_0   (slice2_thru_out[0]),
    .thru_out_1   (slice2_thru_out[1]),
    .thru_out_2   (slice2_thru_out[2]),
    .cmd_in_data  (cmd_ch23),
    .cmd_out_data (slice2_cmd_out),
    .cfg_data     (slice_cfg[2]),
    .rsp_data     (slice_rsp[2])
  );

  prach_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .slice_id     (2'd3),
    .smp_valid    (smp3_valid),
    .smp_ready    (smp3_ready),
    .smp_data     (smp3_data),
    .smp_tag      (smp3_tag),
    .sum_data     (slice3_sum),
    .thru_in_0    (slice2_sum),
    .thru_in_1    (sum1_ch23),
    .thru_in_2    (sum0_ch23),
    .thru_out_0   (slice3_thru_out[0]),
    .thru_out_1   (slice3_thru_out[1]),
    .thru_out_2   (slice3_thru_out[2]),
    .cmd_in_data  (detector_cmd),
    .cmd_out_data (slice3_cmd_out),
    .cfg_data     (slice_cfg[3]),
    .rsp_data     (slice_rsp[3])
  );

  // ------------------------------------------------------------------------
  // Detector
  // ------------------------------------------------------------------------

  prach_detector u_detector (
    .clk        (clk),
    .rst_n      (detector_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[17:16]),
    .scan_out   (scan_out[17:16]),
    .sum0_data  (slice3_thru_out[2]),
    .sum1_data  (slice3_thru_out[1]),
    .sum2_data  (slice3_thru_out[0]),
    .sum3_data  (slice3_sum),
    .cmd_data   (detector_cmd),
    .cfg_data   (hub_cfg),
    .rsp_data   (detector_rsp),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_credit (rep_credit)
  );

  // ------------------------------------------------------------------------
  // Report queue and ring hub
  // ------------------------------------------------------------------------

  top_report_queue u_report_queue (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_credit (rep_credit),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .count      (queue_count)
  );

  top_ring_hub u_ring_hub (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_data       (hub_cfg),
    .rsp_data       (hub_rsp),
    .queue_count    (queue_count)
  );

  // Chains 18 and 19 hold the top's own clk and ring_clk flops and are
  // stitched by the flow.
  assign scan_out[18] = 1'b0;
  assign scan_out[19] = 1'b0;

endmodule
