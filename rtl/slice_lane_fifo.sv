// ============================================================================
// slice_lane_fifo.sv
// Flop FIFO with a registered head
// ============================================================================

module slice_lane_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,

  output logic                   empty,
  output logic                   full,
  output logic [$clog2(DEPTH):0] count
);

  // One entry is the head register, so the storage holds DEPTH - 1.
  localparam int STORE     = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W   = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]     entry [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored_q;
  logic [COUNT_W-1:0]   count_q;
  logic                 head_valid_q;
  logic [WIDTH-1:0]     head_q;

  logic                 do_push;
  logic                 do_pop;
  logic                 head_load;
  logic                 take_stored;
  logic                 bypass;
  logic                 store_push;

  assign empty       = !head_valid_q;
  assign full        = (count_q == COUNT_W'(DEPTH));
  assign count       = count_q;
  assign head_data   = head_q;

  assign do_push     = push && !full;
  assign do_pop      = pop && head_valid_q;
  assign head_load   = !head_valid_q || do_pop;
  assign take_stored = head_load && (stored_q != '0);
  assign bypass      = head_load && (stored_q == '0) && do_push;
  assign store_push  = do_push && !bypass;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_q      <= '0;
      count_q       <= '0;
      head_valid_q  <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (take_stored) begin
        read_pointer <= advance(read_pointer);
      end
      if (store_push && !take_stored) begin
        stored_q <= stored_q + 1'b1;
      end else if (take_stored && !store_push) begin
        stored_q <= stored_q - 1'b1;
      end
      if (do_push && !do_pop) begin
        count_q <= count_q + 1'b1;
      end else if (do_pop && !do_push) begin
        count_q <= count_q - 1'b1;
      end
      if (head_load) begin
        head_valid_q <= take_stored || do_push;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage and head
  // --------------------------------------------------------------------------

  // The storage is not a power of two deep, so the read is a loop over the
  // entries that exist, to keep pointer values past the end out of the mux.
  logic [WIDTH-1:0] stored_head;

  always_comb begin
    stored_head = '0;
    for (int index = 0; index < STORE; index++) begin
      if (read_pointer == POINTER_W'(index)) begin
        stored_head = entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      entry[write_pointer] <= push_data;
    end
    if (take_stored) begin
      head_q <= stored_head;
    end else if (bypass) begin
      head_q <= push_data;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_push_when_full : assert (!(push && full));
      no_pop_when_empty : assert (!(pop && empty));
    end
  end

endmodule
