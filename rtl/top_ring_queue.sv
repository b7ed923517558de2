// ============================================================================
// top_ring_queue.sv
// Small synchronous queue of the ring side
// ============================================================================

module top_ring_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   valid,
  output logic [WIDTH-1:0]       head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  assign valid = (count != '0);
  assign head  = entry[read_pointer];

endmodule
