// ============================================================================
// top_ring_fifo.sv
// Gray-pointer crossing FIFO, four entries
// ============================================================================

module top_ring_fifo #(
  parameter int WIDTH = 32
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_run,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_cleared,

  // Read side
  input  logic             read_clk,
  input  logic             read_run,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_cleared
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry [DEPTH];

  // Pointers are kept in Gray code only, with one wrap bit above the address.
  // They have no reset: the link clears them once both sides have stopped.
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] write_gray_synced;

  logic [2:0] write_binary;
  logic [2:0] read_binary;
  logic [2:0] write_binary_next;
  logic [2:0] read_binary_next;
  logic       write_enable;
  logic       read_enable;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary[2] = gray[2];
    gray_to_binary[1] = gray[2] ^ gray[1];
    gray_to_binary[0] = gray[2] ^ gray[1] ^ gray[0];
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  // Clearing drops the highest set bit each cycle, so the value seen by the
  // other side changes one bit at a time on the way to zero.
  function automatic logic [2:0] clear_step(input logic [2:0] gray);
    clear_step[2] = 1'b0;
    clear_step[1] = gray[1] & gray[2];
    clear_step[0] = gray[0] & (gray[2] | gray[1]);
  endfunction

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  // No full flag: the hub keeps at most four requests unanswered, so neither
  // direction ever holds more than four entries.

  assign write_binary      = gray_to_binary(write_gray);
  assign write_binary_next = write_binary + 3'd1;
  assign write_enable      = write_run & write_valid;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entry[write_binary[1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      write_gray <= binary_to_gray(write_binary_next);
    end else if (write_clear) begin
      write_gray <= clear_step(write_gray);
    end
  end

  assign write_cleared = (write_gray == 3'd0);

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  assign read_binary      = gray_to_binary(read_gray);
  assign read_binary_next = read_binary + 3'd1;
  assign read_valid       = read_run & (read_gray != write_gray_synced);
  assign read_enable      = read_valid & read_pop;
  assign read_data        = entry[read_binary[1:0]];

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_gray <= binary_to_gray(read_binary_next);
    end else if (read_clear) begin
      read_gray <= clear_step(read_gray);
    end
  end

  cell_sync2 #(.WIDTH(3)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_cleared = (read_gray == 3'd0);

endmodule
