// ============================================================================
// hub_clocks.sv
// Register ring hub with its clock ratio and reset lengths
// ============================================================================

// Both clocks come from clk: ring_clk is clk through a clock gate whose
// enable is the free input ring_tick, forced high when RING_GAP - 1 clk
// cycles have passed without a ring_clk edge. So ring_clk has an edge in
// every RING_GAP clk cycles at least, which its own period (4.0 ns against
// 0.678 ns, 5.9 clk cycles) keeps with RING_GAP = 6. A RING_GAP of 0 leaves
// ring_clk free. Edges of the two clocks coincide, so the synchronizers
// take every change at the next edge, and metastability is not modelled.
//
// Each reset, once asserted, is held for MIN_RESET clk cycles and
// MIN_RING_RESET ring_clk cycles, the minimum lengths of the specification,
// and for as long as its input stays low.
module proof_hub_clocks
  import prach_pkg::*;
#(
  parameter int RING_GAP       = 6,
  parameter int MIN_RESET      = 64,
  parameter int MIN_RING_RESET = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_tick,
  input  logic                   ring_rst_n,

  input  logic [RING_W-1:0]      ring_in_data,
  input  logic                   ring_in_frame,
  output logic [RING_W-1:0]      ring_out_data,
  output logic                   ring_out_frame,

  output logic [CFG_BUS_W-1:0]   cfg_data,
  input  logic [5*RSP_BUS_W-1:0] rsp_data,
  input  logic [5:0]             queue_count
);

  // Ring clock
  logic [2:0] since_tick;
  logic       ring_enable;
  logic       ring_clk;

  assign ring_enable = ring_tick || (RING_GAP != 0 && since_tick >= 3'(RING_GAP - 1));

  always_ff @(posedge clk) begin
    if (ring_enable)
      since_tick <= '0;
    else if (since_tick != 3'd7)
      since_tick <= since_tick + 3'd1;
  end

  cell_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_enable),
    .test_enable (1'b0),
    .gated_clk   (ring_clk)
  );

  // Reset lengths
  logic [6:0] core_low;
  logic [4:0] ring_low;
  logic       core_held;
  logic       ring_held;

  assign core_held = core_low != '0 && core_low < 7'(MIN_RESET);
  assign ring_held = ring_low != '0 && ring_low < 5'(MIN_RING_RESET);

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_low <= 7'd1;
    else if (core_held)
      core_low <= core_low + 7'd1;
    else
      core_low <= '0;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_low <= 5'd1;
    else if (ring_held)
      ring_low <= ring_low + 5'd1;
    else
      ring_low <= '0;
  end

  logic [RSP_BUS_W-1:0] responses [5];

  always_comb begin
    for (int source = 0; source < 5; source++)
      responses[source] = rsp_data[source*RSP_BUS_W +: RSP_BUS_W];
  end

  top_ring_hub u_hub (
    .clk            (clk),
    .rst_n          (rst_n && !core_held),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n && !ring_held),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_data       (cfg_data),
    .rsp_data       (responses),
    .queue_count    (queue_count)
  );

endmodule
