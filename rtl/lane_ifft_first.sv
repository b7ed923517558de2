// ============================================================================
// lane_ifft_first.sv
// Size-256 first butterfly over the register file
// ============================================================================

module lane_ifft_first (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  output logic        out_valid,
  output logic [23:0] out_re,
  output logic [23:0] out_im
);

  localparam int DEPTH   = 128;
  localparam int LATENCY = 3;

  // ==========================================================================
  // Control
  // ==========================================================================

  // The register file is a FIFO of 128 words, as in lane_ifft_stage. Every
  // write, input or difference, is issued LATENCY cycles after its input so
  // that writes keep input order on the single write port. The differences
  // are read from the cycle after the block's last input, so every read comes
  // after the write of its word and before the write that reuses it.
  logic [7:0] position;
  logic [7:0] drain_left;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer;
  logic       second_half;
  logic       draining;
  logic       combine;
  logic       store_input;
  logic       block_end;
  logic       read;

  assign second_half = position[7];
  assign draining    = drain_left != 8'd0;
  assign combine     = in_valid & second_half;
  assign store_input = in_valid & ~second_half;
  assign block_end   = combine & (position == 8'd255);
  assign read        = draining | combine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position      <= 8'd0;
      drain_left    <= 8'd0;
      read_pointer  <= 7'd0;
      write_pointer <= 7'd0;
    end else begin
      if (in_valid) begin
        position <= position + 8'd1;
      end
      if (block_end) begin
        drain_left <= 8'(DEPTH);
      end else if (draining) begin
        drain_left <= drain_left - 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (store_input) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Read latency pipeline
  // ==========================================================================

  logic [LATENCY-1:0] input_pending;
  logic [LATENCY-1:0] combine_pending;
  logic [LATENCY-1:0] drain_pending;
  logic [LATENCY-1:0] rotate_pending;
  logic [31:0]        word_pending [LATENCY];
  logic [6:0]         slot_pending [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_pending   <= '0;
      combine_pending <= '0;
      drain_pending   <= '0;
    end else begin
      input_pending   <= {input_pending[LATENCY-2:0], in_valid};
      combine_pending <= {combine_pending[LATENCY-2:0], combine};
      drain_pending   <= {drain_pending[LATENCY-2:0], draining};
    end
  end

  // Differences 64 to 127 are multiplied by j on the way out
  always_ff @(posedge clk) begin
    rotate_pending  <= {rotate_pending[LATENCY-2:0], draining & (drain_left <= 8'(DEPTH / 2))};
    word_pending[0] <= {in_im, in_re};
    slot_pending[0] <= combine ? read_pointer : write_pointer;
    for (int index = 1; index < LATENCY; index++) begin
      word_pending[index] <= word_pending[index-1];
      slot_pending[index] <= slot_pending[index-1];
    end
  end

  // ==========================================================================
  // Register file and butterfly
  // ==========================================================================

  logic [63:0] read_word;
  logic [47:0] late_word;
  logic [23:0] sum_re;
  logic [23:0] sum_im;
  logic [23:0] difference_re;
  logic [23:0] difference_im;
  logic [47:0] write_word;

  assign late_word     = {24'(signed'(word_pending[LATENCY-1][31:16])),
                          24'(signed'(word_pending[LATENCY-1][15:0]))};
  assign sum_re        = read_word[23:0] + late_word[23:0];
  assign sum_im        = read_word[47:24] + late_word[47:24];
  assign difference_re = read_word[23:0] - late_word[23:0];
  assign difference_im = read_word[47:24] - late_word[47:24];
  assign write_word    = combine_pending[LATENCY-1] ? {difference_im, difference_re} : late_word;

  sram_1r1w_128x64 u_delay (
    .clk         (clk),
    .test_enable (test_enable),
    .wen         (input_pending[LATENCY-1]),
    .waddr       (slot_pending[LATENCY-1]),
    .wdata       ({16'd0, write_word}),
    .ren         (read),
    .raddr       (read_pointer),
    .rdata       (read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= combine_pending[LATENCY-1] | drain_pending[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_pending[LATENCY-1]) begin
      out_re <= -read_word[47:24];
      out_im <= read_word[23:0];
    end else if (drain_pending[LATENCY-1]) begin
      out_re <= read_word[23:0];
      out_im <= read_word[47:24];
    end else begin
      out_re <= sum_re;
      out_im <= sum_im;
    end
  end

endmodule
