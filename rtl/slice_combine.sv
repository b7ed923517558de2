// ============================================================================
// slice_combine.sv
// Eight-beam combined profile stream
// ============================================================================

module slice_combine
  import prach_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [CMD_BUS_W-1:0]    command,

  // Profile access
  output logic                    active,
  output logic                    read,
  output logic [1:0]              occasion,
  output logic [7:0]              address,
  input  logic [3:0][63:0]        rdata,

  // Profile beats
  output logic                    beat_valid,
  output logic [7:0]              beat_bin,
  output logic [SLICE_SUM_W-1:0]  beat_sum
);

  logic                           start;
  logic [7:0]                     count;

  logic [3:1]                     tag_valid;
  logic [3:1][7:0]                tag_count;

  logic                           word_valid;
  logic [7:0]                     word_count;
  logic [3:0][63:0]               word;

  logic                           pair_valid;
  logic [7:0]                     pair_count;
  logic [1:0][PROFILE_W:0]        pair_low;
  logic [1:0][PROFILE_W:0]        pair_high;

  logic                           quad_valid;
  logic [7:0]                     quad_count;
  logic [PROFILE_W+1:0]           quad_low;
  logic [PROFILE_W+1:0]           quad_high;

  logic [PROFILE_W+1:0]           first_low;
  logic [PROFILE_W+1:0]           first_high;

  logic                           held_valid;
  logic [6:0]                     held_bin;
  logic [SLICE_SUM_W-1:0]         held_sum;

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // Count 2k reads bins k and k + 128 of beams 0 to 3, count 2k + 1 beams 4 to 7
  assign start   = (command[31:29] == CMD_STREAM) && !active;
  assign address = {count[0], count[7:1]};
  assign active  = read || (|tag_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read  <= 1'b0;
      count <= '0;
    end else if (start) begin
      read  <= 1'b1;
      count <= '0;
    end else if (read) begin
      read  <= (count != 8'd255);
      count <= count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      occasion <= command[28:27];
    end
  end

  // Read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], read};
    end
  end

  always_ff @(posedge clk) begin
    tag_count <= {tag_count[2:1], count};
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      word_valid <= tag_valid[3];
      pair_valid <= word_valid;
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    word       <= rdata;
    word_count <= tag_count[3];
  end

  // Beams in pairs
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_low[p]  <= word[2 * p][31:0]  + word[2 * p + 1][31:0];
      pair_high[p] <= word[2 * p][63:32] + word[2 * p + 1][63:32];
    end
    pair_count <= word_count;
  end

  // Four beams
  always_ff @(posedge clk) begin
    quad_low   <= pair_low[0] + pair_low[1];
    quad_high  <= pair_high[0] + pair_high[1];
    quad_count <= pair_count;
  end

  // Beams 0 to 3 wait for beams 4 to 7 of the same bins
  always_ff @(posedge clk) begin
    if (quad_valid && !quad_count[0]) begin
      first_low  <= quad_low;
      first_high <= quad_high;
    end
  end

  // --------------------------------------------------------------------------
  // Beats in bin order k, k + 128
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      beat_valid <= (quad_valid && quad_count[0]) || held_valid;
      held_valid <= quad_valid && quad_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid && quad_count[0]) begin
      beat_bin <= {1'b0, quad_count[7:1]};
      beat_sum <= SLICE_SUM_W'(first_low) + SLICE_SUM_W'(quad_low);
      held_bin <= quad_count[7:1];
      held_sum <= SLICE_SUM_W'(first_high) + SLICE_SUM_W'(quad_high);
    end else begin
      beat_bin <= {1'b1, held_bin};
      beat_sum <= held_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      stream_overlap: assert (command[31:29] != CMD_STREAM || !active)
        else $error("STREAM while a stream is running");
    end
  end

endmodule
