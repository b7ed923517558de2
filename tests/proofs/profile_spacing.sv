// ============================================================================
// profile_spacing.sv
// Detector profile with the combiner's updated-sum spacing
// ============================================================================

// The combiner pops nothing for three cycles after an updated sum, and its
// bin register holds the popped bin meanwhile. The shaper gives det_profile
// exactly the beats that obey this, and passes the free inputs through in
// every other cycle. With SPACING of 0 the beats reach it unshaped.
module proof_profile_spacing
  import prach_pkg::*;
#(
  parameter int SPACING = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            occasion,
  input  logic                  beat_valid,
  input  logic                  beat_updated,
  input  logic [7:0]            beat_bin,
  input  logic [COMBINED_W-1:0] beat_value,
  output logic                  update_written,
  input  logic                  read_valid,
  input  logic [6:0]            read_addr,
  output logic                  read_data_valid,
  output logic [63:0]           read_data
);

  logic [1:0] hold;
  logic [7:0] held_bin;
  logic       shaped_valid;
  logic [7:0] shaped_bin;

  assign shaped_valid = (hold == 2'd0) ? beat_valid : 1'b0;
  assign shaped_bin   = (hold == 2'd0) ? beat_bin : held_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (shaped_valid && beat_updated) begin
      hold     <= 2'(SPACING);
      held_bin <= beat_bin;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  det_profile u_profile (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .occasion        (occasion),
    .beat_valid      (shaped_valid),
    .beat_updated    (beat_updated),
    .beat_bin        (shaped_bin),
    .beat_value      (beat_value),
    .update_written  (update_written),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

endmodule
