// ============================================================================
// det_combiner.sv
// Sum bus inputs, slice FIFOs and four-slice adder
// ============================================================================

module det_combiner
  import prach_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [SLICES-1:0][SUM_BUS_W-1:0]   sum_data,

  output logic [SLICES-1:0]                  done_valid,
  output logic [SLICES-1:0][1:0]             done_occasion,
  output logic [SLICES-1:0][3:0]             done_slot,
  output logic [SLICES-1:0]                  done_error,

  input  logic                               cancel_sent,
  output logic [SLICES-1:0]                  first_update,

  input  logic [1:0]                         window,
  input  logic [1:0]                         window_occasion,
  output logic [SLICES-1:0]                  empty,

  output logic                               out_valid,
  output logic                               out_updated,
  output logic [7:0]                         out_bin,
  output logic [COMBINED_W-1:0]              out_value,

  output logic                               disagree
);

  localparam int DEPTH   = 8;
  localparam int ENTRY_W = 1 + 2 + 8 + SLICE_SUM_W;
  localparam int TAG_LSB = SLICE_SUM_W;

  typedef logic [ENTRY_W-1:0] entry_t;

  // --------------------------------------------------------------------------
  // Answer window
  // --------------------------------------------------------------------------

  // The FIFOs count only the beats of the answer that the detector waits
  // for: profile beats (window 1) after a STREAM or updated sums (window 2)
  // after a CANCEL, of the occasion in service. While no answer is awaited
  // (window 0) the FIFOs are held empty, so that each answer starts with all
  // four FIFOs aligned.
  logic [1:0] window_q;
  logic [1:0] window_occasion_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_q <= '0;
    else
      window_q <= window;
  end

  always_ff @(posedge clk) begin
    window_occasion_q <= window_occasion;
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic [SLICES-1:0][1:0]             kind_q;
  logic [SLICES-1:0][SUM_BUS_W-3:0]   field_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_q <= '0;
    end
    else begin
      for (int s = 0; s < SLICES; s++)
        kind_q[s] <= sum_data[s][47:46];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      field_q[s] <= sum_data[s][45:0];
  end

  // Done beats
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      done_valid[s]    = kind_q[s] == SUM_DONE;
      done_occasion[s] = field_q[s][45:44];
      done_slot[s]     = field_q[s][43:40];
      done_error[s]    = field_q[s][39];
    end
  end

  // First updated sum after a CANCEL
  logic [SLICES-1:0] armed;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      first_update[s] = armed[s] && kind_q[s] == SUM_UPDATED;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end
    else if (cancel_sent) begin
      armed <= '1;
    end
    else begin
      armed <= armed & ~first_update;
    end
  end

  // --------------------------------------------------------------------------
  // Slice FIFOs
  // --------------------------------------------------------------------------

  entry_t                  fifo_mem [SLICES][DEPTH];
  logic [SLICES-1:0][2:0]  write_ptr;
  logic [SLICES-1:0][2:0]  read_ptr;
  logic [SLICES-1:0][3:0]  fill;
  logic [SLICES-1:0]       push;
  logic [SLICES-1:0]       accept;
  logic [SLICES-1:0]       overflow;
  entry_t                  head [SLICES];
  entry_t                  incoming [SLICES];
  logic                    pop;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      push[s]     = kind_q[s] == SUM_PROFILE || kind_q[s] == SUM_UPDATED;
      accept[s]   = push[s] && window_q != SUM_IDLE && kind_q[s] == window_q &&
                    field_q[s][45:44] == window_occasion_q;
      overflow[s] = push[s] && fill[s] == 4'(DEPTH) && !pop;
      incoming[s] = {kind_q[s] == SUM_UPDATED, field_q[s][45:36], field_q[s][SLICE_SUM_W-1:0]};
      head[s]     = fifo_mem[s][read_ptr[s]];
      empty[s]    = fill[s] == 4'd0;
    end
  end

  // Every beat is written at the write pointer, but only an accepted one
  // advances it: a dropped beat lands in the free entry that the next beat
  // overwrites. The late input ports then see no window logic.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (push[s] && !overflow[s])
        fifo_mem[s][write_ptr[s]] <= incoming[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_q == SUM_IDLE) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end
    else begin
      for (int s = 0; s < SLICES; s++) begin
        if (accept[s] && !overflow[s])
          write_ptr[s] <= write_ptr[s] + 3'd1;
        if (pop)
          read_ptr[s] <= read_ptr[s] + 3'd1;
        fill[s] <= fill[s] + 4'(accept[s] && !overflow[s]) - 4'(pop);
      end
    end
  end

  // Pop and updated-sum spacing
  //
  // An updated sum costs det_profile a read and a write three cycles apart
  // on one single-port SRAM, so every pop waits three cycles after an
  // updated sum. Profile beats never follow an updated sum closely, and the
  // slices send updated sums one every four cycles, so the FIFOs do not fill.
  logic       all_hold;
  logic       head_updated;
  logic [1:0] spacing;

  always_comb begin
    all_hold     = 1'b1;
    head_updated = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      all_hold     = all_hold && fill[s] != 4'd0;
      head_updated = head_updated || head[s][ENTRY_W-1];
    end
    pop = all_hold && spacing == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || window_q == SUM_IDLE) begin
      spacing <= '0;
    end
    else if (pop && head_updated) begin
      spacing <= 2'd3;
    end
    else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Agreement check and adder
  // --------------------------------------------------------------------------

  logic   pop_valid;
  entry_t popped [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pop_valid <= 1'b0;
    else
      pop_valid <= pop;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int s = 0; s < SLICES; s++)
        popped[s] <= head[s];
    end
  end

  // First adder stage
  logic                   pair_valid;
  logic                   pair_updated;
  logic [7:0]             pair_bin;
  logic [SLICE_SUM_W:0]   pair_low;
  logic [SLICE_SUM_W:0]   pair_high;
  logic                   mismatch;

  always_comb begin
    mismatch = 1'b0;
    for (int s = 1; s < SLICES; s++)
      mismatch = mismatch || popped[s][ENTRY_W-1:TAG_LSB] != popped[0][ENTRY_W-1:TAG_LSB];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      disagree   <= 1'b0;
    end
    else begin
      pair_valid <= pop_valid;
      disagree   <= (pop_valid && mismatch) || |(accept & overflow);
    end
  end

  always_ff @(posedge clk) begin
    pair_updated <= popped[0][ENTRY_W-1];
    pair_bin     <= popped[0][TAG_LSB +: 8];
    pair_low     <= {1'b0, popped[0][SLICE_SUM_W-1:0]} + {1'b0, popped[1][SLICE_SUM_W-1:0]};
    pair_high    <= {1'b0, popped[2][SLICE_SUM_W-1:0]} + {1'b0, popped[3][SLICE_SUM_W-1:0]};
  end

  // Second adder stage, 37-bit sum >> 5
  logic [SLICE_SUM_W+1:0] total;

  assign total = {1'b0, pair_low} + {1'b0, pair_high};

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= pair_valid;
  end

  always_ff @(posedge clk) begin
    out_updated <= pair_updated;
    out_bin     <= pair_bin;
    out_value   <= total[SLICE_SUM_W+1:5];
  end

endmodule
