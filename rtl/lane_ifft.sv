// ============================================================================
// lane_ifft.sv
// 256-point radix-2-squared delay feedback transform
// ============================================================================

module lane_ifft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  output logic        out_valid,
  output logic [23:0] out_re,
  output logic [23:0] out_im,
  output logic [7:0]  out_position
);

  // Every stage drains without input and the first stage never stalls its
  // register file, so the lane takes a sample in every cycle.
  assign in_ready = 1'b1;

  logic        valid [1:10];
  logic [23:0] re    [1:10];
  logic [23:0] im    [1:10];

  // ==========================================================================
  // Size 256
  // ==========================================================================

  lane_ifft_first u_stage_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_valid   (valid[1]),
    .out_re      (re[1]),
    .out_im      (im[1])
  );

  lane_ifft_stage #(.DEPTH(64), .ROTATE(1'b0)) u_stage_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid[1]),
    .in_re       (re[1]),
    .in_im       (im[1]),
    .out_valid   (valid[2]),
    .out_re      (re[2]),
    .out_im      (im[2])
  );

  lane_ifft_twiddle #(.SIZE(256)) u_twiddle_256 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid[2]),
    .in_re     (re[2]),
    .in_im     (im[2]),
    .out_valid (valid[3]),
    .out_re    (re[3]),
    .out_im    (im[3])
  );

  // ==========================================================================
  // Size 64
  // ==========================================================================

  lane_ifft_stage #(.DEPTH(32), .ROTATE(1'b1)) u_stage_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid[3]),
    .in_re       (re[3]),
    .in_im       (im[3]),
    .out_valid   (valid[4]),
    .out_re      (re[4]),
    .out_im      (im[4])
  );

  lane_ifft_stage #(.DEPTH(16), .ROTATE(1'b0)) u_stage_4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid[4]),
    .in_re       (re[4]),
    .in_im       (im[4]),
    .out_valid   (valid[5]),
    .out_re      (re[5]),
    .out_im      (im[5])
  );

  lane_ifft_twiddle #(.SIZE(64)) u_twiddle_64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid[5]),
    .in_re     (re[5]),
    .in_im     (im[5]),
    .out_valid (valid[6]),
    .out_re    (re[6]),
    .out_im    (im[6])
  );

  // ==========================================================================
  // Size 16
  // ==========================================================================

  lane_ifft_stage #(.DEPTH(8), .ROTATE(1'b1)) u_stage_5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid[6]),
    .in_re       (re[6]),
    .in_im       (im[6]),
    .out_valid   (valid[7]),
    .out_re      (re[7]),
    .out_im      (im[7])
  );

  lane_ifft_stage #(.DEPTH(4), .ROTATE(1'b0)) u_stage_6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid[7]),
    .in_re       (re[7]),
    .in_im       (im[7]),
    .out_valid   (valid[8]),
    .out_re      (re[8]),
    .out_im      (im[8])
  );

  lane_ifft_twiddle #(.SIZE(16)) u_twiddle_16 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid[8]),
    .in_re     (re[8]),
    .in_im     (im[8]),
    .out_valid (valid[9]),
    .out_re    (re[9]),
    .out_im    (im[9])
  );

  // ==========================================================================
  // Size 4
  // ==========================================================================

  lane_ifft_stage #(.DEPTH(2), .ROTATE(1'b1)) u_stage_7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid[9]),
    .in_re       (re[9]),
    .in_im       (im[9]),
    .out_valid   (valid[10]),
    .out_re      (re[10]),
    .out_im      (im[10])
  );

  lane_ifft_stage #(.DEPTH(1), .ROTATE(1'b0)) u_stage_8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (valid[10]),
    .in_re       (re[10]),
    .in_im       (im[10]),
    .out_valid   (out_valid),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  // Output position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_position <= 8'd0;
    end else if (out_valid) begin
      out_position <= out_position + 8'd1;
    end
  end

endmodule
