// ============================================================================
// top_reset.sv
// Reset synchronizers and equal-depth reset distribution
// ============================================================================

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       detector_rst_n,
  output logic       top_rst_n,
  output logic       ring_side_rst_n
);

  localparam int DEPTH = 3;

  logic main_released_n;
  logic ring_released_n;

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  cell_reset_sync2 u_main_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (main_released_n)
  );

  cell_reset_sync2 u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_released_n)
  );

  // ------------------------------------------------------------------------
  // Main reset distribution
  // ------------------------------------------------------------------------

  // Every destination has its own chain of equal depth, so all partitions and
  // the top logic leave reset in the same clk cycle.
  logic [DEPTH-1:0] slice_stage [4];
  logic [DEPTH-1:0] detector_stage;
  logic [DEPTH-1:0] top_stage;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_stage[slice] <= {slice_stage[slice][DEPTH-2:0], main_released_n};
    end
    detector_stage <= {detector_stage[DEPTH-2:0], main_released_n};
    top_stage      <= {top_stage[DEPTH-2:0], main_released_n};
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_rst_n[slice] = slice_stage[slice][DEPTH-1];
    end
  end

  assign detector_rst_n = detector_stage[DEPTH-1];
  assign top_rst_n      = top_stage[DEPTH-1];

  // ------------------------------------------------------------------------
  // Ring reset distribution
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0] ring_stage;

  always_ff @(posedge ring_clk) begin
    ring_stage <= {ring_stage[DEPTH-2:0], ring_released_n};
  end

  assign ring_side_rst_n = ring_stage[DEPTH-1];

endmodule
