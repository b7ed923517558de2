// ============================================================================
// xcheck_tb.sv
// Four-state check of prach_top control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  import prach_pkg::*;

  localparam real CLK_PERIOD_NS  = 0.678;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int  CHECK_CYCLES   = 2000;
  localparam int  REPORT_LIMIT   = 10;

  logic                clk;
  logic                rst_n;
  logic                ring_clk;
  logic                ring_rst_n;
  logic [SLICES-1:0]   smp_valid;
  logic [SLICES-1:0]   smp_ready;
  logic [63:0]         smp_data;
  logic [TAG_W-1:0]    smp_tag;
  logic                rpt_valid;
  logic                rpt_ready;
  logic [REPORT_W-1:0] rpt_data;
  logic [RING_W-1:0]   ring_in_data;
  logic                ring_in_frame;
  logic [RING_W-1:0]   ring_out_data;
  logic                ring_out_frame;
  logic [CHAINS-1:0]   scan_out;

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp0_valid     (smp_valid[0]),
    .smp0_ready     (smp_ready[0]),
    .smp0_data      (smp_data),
    .smp0_tag       (smp_tag),
    .smp1_valid     (smp_valid[1]),
    .smp1_ready     (smp_ready[1]),
    .smp1_data      (smp_data),
    .smp1_tag       (smp_tag),
    .smp2_valid     (smp_valid[2]),
    .smp2_ready     (smp_ready[2]),
    .smp2_data      (smp_data),
    .smp2_tag       (smp_tag),
    .smp3_valid     (smp_valid[3]),
    .smp3_ready     (smp_ready[3]),
    .smp3_data      (smp_data),
    .smp3_tag       (smp_tag),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and checks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  bit checking;
  int failures;
  int frames;

  function automatic void flag(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("%s at %0t", message, $realtime);
  endfunction

  // Outputs are sampled half a cycle after the edge that drives them. Data
  // outputs count only while their valid or frame is high.
  always @(negedge clk)
    if (checking) begin
      if ($isunknown(smp_ready))
        flag($sformatf("smpN_ready is %b", smp_ready));
      if ($isunknown(rpt_valid))
        flag("rpt_valid is unknown");
      else if (rpt_valid && $isunknown(rpt_data))
        flag($sformatf("rpt_data is %h while rpt_valid is high", rpt_data));
    end

  always @(negedge ring_clk)
    if (checking) begin
      if ($isunknown(ring_out_frame))
        flag("ring_out_frame is unknown");
      else if (ring_out_frame && $isunknown(ring_out_data))
        flag($sformatf("ring_out_data is %h in a frame", ring_out_data));
    end

  logic previous_frame;

  always @(posedge ring_clk) begin
    if (checking && ring_out_frame === 1'b1 && previous_frame === 1'b0)
      frames++;
    previous_frame <= ring_out_frame;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ring_word(input logic [15:0] word, input logic frame);
    @(posedge ring_clk);
    ring_in_data  <= word;
    ring_in_frame <= frame;
  endtask

  task automatic ring_request(input logic write, input logic [15:0] address,
                              input logic [31:0] data, input logic [7:0] tag);
    ring_word({write ? RING_WRITE : RING_READ, RING_NODE, tag}, 1'b1);
    ring_word(address, 1'b1);
    if (write) begin
      ring_word(data[31:16], 1'b1);
      ring_word(data[15:0], 1'b1);
    end
    ring_word(16'h0, 1'b0);
    repeat (30)
      ring_word(16'h0, 1'b0);
  endtask

  task automatic stream_beat(input logic [TAG_W-1:0] tag);
    @(posedge clk);
    smp_valid <= '1;
    smp_tag   <= tag;
    smp_data  <= {$urandom, $urandom};
    do
      @(posedge clk);
    while (smp_ready !== '1);
    smp_valid <= '0;
  endtask

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    smp_valid     = '0;
    smp_data      = '0;
    smp_tag       = '0;
    rpt_ready     = 1'b1;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    checking      = 1'b0;
    failures      = 0;
    frames        = 0;

    repeat (100) @(posedge clk);
    repeat (20) @(posedge ring_clk);
    #0.5;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;

    fork
      begin
        repeat (10)
          ring_word(16'h0, 1'b0);
        ring_request(1'b0, 16'h5000, 32'h0, 8'd1);
        ring_request(1'b1, 16'h5001, 32'h1234_5678, 8'd2);
        ring_request(1'b0, 16'h5001, 32'h0, 8'd3);
        ring_request(1'b0, 16'h0000, 32'h0, 8'd4);
        ring_request(1'b0, 16'h4000, 32'h0, 8'd5);
      end
      begin
        repeat (50) @(posedge clk);
        stream_beat({3'd0, 2'd0, 7'd5});
        stream_beat({3'd0, 2'd0, 7'(MARK_BASE + 1)});
        for (int pair = 1; pair < 20; pair++)
          stream_beat({3'd0, 2'd0, 7'(pair)});
      end
    join_none
    repeat (CHECK_CYCLES) @(posedge clk);

    checking = 1'b0;
    if (frames < 5)
      flag($sformatf("only %0d response frames seen for 5 requests", frames));
    if (failures > 0) begin
      $display("XCHECK FAIL: %0d unknown samples or missing responses", failures);
      $error("xcheck failed");
    end else
      $display("XCHECK PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
