// ============================================================================
// ifft_input.sv
// Transform with the rotator's input pacing
// ============================================================================

// The rotator issues samples 0 to 138 of a transform as beats allow and the
// zeros 139 to 255 in consecutive cycles, and lane_ifft sees its issues a
// fixed number of cycles later. So in_valid may pause only while fewer than
// 139 samples of the transform have arrived. The shaper counts the samples
// and holds in_valid high from sample 139 to 255. With PACED low in_valid
// reaches the transform unshaped.
module proof_ifft_input #(
  parameter bit PACED = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [23:0] out_re,
  output logic [23:0] out_im,
  output logic [7:0]  out_position
);

  localparam logic [7:0] FIRST_ZERO = 8'd139;

  logic [7:0] sample;
  logic       valid_shaped;

  assign valid_shaped = in_valid || (PACED && sample >= FIRST_ZERO);

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample <= '0;
    else if (valid_shaped)
      sample <= sample + 8'd1;
  end

  lane_ifft u_ifft (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .in_valid     (valid_shaped),
    .in_ready     (in_ready),
    .in_re        (in_re),
    .in_im        (in_im),
    .out_valid    (out_valid),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_position (out_position)
  );

endmodule
