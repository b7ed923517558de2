// ============================================================================
// lane_ifft_stage.sv
// Radix-2 delay feedback butterfly in flops
// ============================================================================

module lane_ifft_stage #(
  parameter int DEPTH  = 64,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [23:0] in_re,
  input  logic [23:0] in_im,

  output logic        out_valid,
  output logic [23:0] out_re,
  output logic [23:0] out_im
);

  localparam int POSITION_W = $clog2(DEPTH) + 1;
  localparam int POINTER_W  = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // ==========================================================================
  // Control
  // ==========================================================================

  // The delay works as a FIFO. Differences leave on their own, one a cycle,
  // after the block's last input, and first-half inputs fill the freed words.
  // The last difference leaves before the next block can reach its second
  // half, and the two never meet at the output.
  logic [POSITION_W-1:0] position;
  logic [POSITION_W-1:0] drain_left;
  logic [POINTER_W-1:0]  read_pointer;
  logic [POINTER_W-1:0]  write_pointer;
  logic                  second_half;
  logic                  draining;
  logic                  combine;
  logic                  store_input;
  logic                  block_end;
  logic                  pop;
  logic                  rotate;

  assign second_half = position[POSITION_W-1];
  assign draining    = drain_left != '0;
  assign combine     = in_valid & second_half;
  assign store_input = in_valid & ~second_half;
  assign block_end   = combine & (position == '1);
  assign pop         = draining | combine;
  assign rotate      = ROTATE & draining & (drain_left <= POSITION_W'(DEPTH / 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= '0;
      drain_left <= '0;
    end else begin
      if (in_valid) begin
        position <= position + 1'b1;
      end
      if (block_end) begin
        drain_left <= POSITION_W'(DEPTH);
      end else if (draining) begin
        drain_left <= drain_left - 1'b1;
      end
    end
  end

  if (DEPTH == 1) begin : g_no_pointers

    assign read_pointer  = 1'b0;
    assign write_pointer = 1'b0;

  end else begin : g_pointers

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer  <= '0;
        write_pointer <= '0;
      end else begin
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (store_input) begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
    end

  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  logic [47:0] head;
  logic [23:0] sum_re;
  logic [23:0] sum_im;
  logic [23:0] difference_re;
  logic [23:0] difference_im;

  assign sum_re        = head[23:0] + in_re;
  assign sum_im        = head[47:24] + in_im;
  assign difference_re = head[23:0] - in_re;
  assign difference_im = head[47:24] - in_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop;
    end
  end

  // Drained word, with the multiplication by j on the last quarter
  always_ff @(posedge clk) begin
    if (rotate) begin
      out_re <= -head[47:24];
      out_im <= head[23:0];
    end else if (draining) begin
      out_re <= head[23:0];
      out_im <= head[47:24];
    end else begin
      out_re <= sum_re;
      out_im <= sum_im;
    end
  end

  // ==========================================================================
  // Delay words
  // ==========================================================================

  logic                 write;
  logic [POINTER_W-1:0] write_slot;
  logic [47:0]          write_word;
  logic                 head_enable;
  logic [47:0]          head_next;
  logic                 head_clk;

  assign write      = store_input | combine;
  assign write_slot = combine ? read_pointer : write_pointer;
  assign write_word = combine ? {difference_im, difference_re} : {in_im, in_re};

  if (DEPTH == 1) begin : g_single

    // The head register is the only word
    assign head_enable = write;
    assign head_next   = write_word;

  end else begin : g_words

    logic [47:0]          word [DEPTH];
    logic [POINTER_W-1:0] read_following;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic        slot_clk;
      logic [47:0] slot_word;

      cell_clock_gate u_gate (
        .clk         (clk),
        .enable      (write & (write_slot == POINTER_W'(slot))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= write_word;
      end

      assign word[slot] = slot_word;
    end

    // The head register holds the word at the read pointer so that the
    // butterfly sees no read multiplexer. A word written in the same cycle
    // is forwarded.
    assign read_following = read_pointer + 1'b1;

    always_comb begin
      head_enable = 1'b0;
      head_next   = word[read_following];
      if (pop) begin
        head_enable = 1'b1;
        if (write & (write_slot == read_following)) begin
          head_next = write_word;
        end
      end else if (write & (write_slot == read_pointer)) begin
        head_enable = 1'b1;
        head_next   = write_word;
      end
    end

  end

  cell_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

endmodule
