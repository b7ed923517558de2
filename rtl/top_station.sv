// ============================================================================
// top_station.sv
// Channel pipeline register of a long bus
// ============================================================================

module top_station #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  // No reset: the driving partition holds its bus idle while in reset, and
  // reset lasts far longer than the register takes to flush.
  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
