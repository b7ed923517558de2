// ============================================================================
// combiner_spacing.sv
// Combiner output spacing after an updated sum, as a checked property
// ============================================================================

// det_ctrl passes through at least four other states between two answer
// waits, so the window it drives, once closed, stays SUM_IDLE for at least
// three cycles. The shaper holds window at SUM_IDLE for the two cycles after
// the first idle one, and passes it through in every other cycle. With
// WINDOW_RULE low window reaches the combiner unshaped.
//
// spacing_broken is high in a cycle in which a beat leaves within three
// cycles of an updated sum, or the bin differs from that of the updated sum
// meanwhile. CHECKED low ties it to 0, which is the other side of the proof.
module proof_combiner_spacing
  import prach_pkg::*;
#(
  parameter bit WINDOW_RULE = 1'b1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [SLICES-1:0][SUM_BUS_W-1:0] sum_data,
  output logic [SLICES-1:0]                done_valid,
  output logic [SLICES-1:0][1:0]           done_occasion,
  output logic [SLICES-1:0][3:0]           done_slot,
  output logic [SLICES-1:0]                done_error,
  input  logic                             cancel_sent,
  output logic [SLICES-1:0]                first_update,
  input  logic [1:0]                       window,
  input  logic [1:0]                       window_occasion,
  output logic [SLICES-1:0]                empty,
  output logic                             out_valid,
  output logic                             out_updated,
  output logic [7:0]                       out_bin,
  output logic [COMBINED_W-1:0]            out_value,
  output logic                             disagree,
  output logic                             spacing_broken
);

  localparam bit CHECKED = 1'b1;

  // Window rule
  logic [1:0] closed_for;
  logic       was_open;
  logic [1:0] window_shaped;

  assign window_shaped = (WINDOW_RULE && closed_for != 2'd3) ? SUM_IDLE : window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_for <= 2'd3;
      was_open   <= 1'b0;
    end else begin
      was_open <= window_shaped != SUM_IDLE;
      if (closed_for != 2'd3)
        closed_for <= closed_for + 2'd1;
      else if (was_open && window_shaped == SUM_IDLE)
        closed_for <= 2'd1;
    end
  end

  det_combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .sum_data        (sum_data),
    .done_valid      (done_valid),
    .done_occasion   (done_occasion),
    .done_slot       (done_slot),
    .done_error      (done_error),
    .cancel_sent     (cancel_sent),
    .first_update    (first_update),
    .window          (window_shaped),
    .window_occasion (window_occasion),
    .empty           (empty),
    .out_valid       (out_valid),
    .out_updated     (out_updated),
    .out_bin         (out_bin),
    .out_value       (out_value),
    .disagree        (disagree)
  );

  // Spacing checker
  logic [1:0] since_update;
  logic [7:0] update_bin;
  logic       in_spacing;

  assign in_spacing = since_update != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_update <= '0;
    end else if (out_valid && out_updated) begin
      since_update <= 2'd3;
      update_bin   <= out_bin;
    end else if (in_spacing) begin
      since_update <= since_update - 2'd1;
    end
  end

  assign spacing_broken = CHECKED && in_spacing && (out_valid || out_bin != update_bin);

endmodule
