// ============================================================================
// slice_cancel.sv
// Peak cancellation and updated sums
// ============================================================================

module slice_cancel
  import prach_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [CMD_BUS_W-1:0]    command,

  // Profile access
  output logic                    active,
  output logic                    access_valid,
  output logic                    access_write,
  output logic [1:0]              occasion,
  output logic [7:0]              address,
  output logic [3:0][63:0]        wdata,
  input  logic [3:0][63:0]        rdata,

  // Updated-sum beats
  output logic                    beat_valid,
  output logic [7:0]              beat_bin,
  output logic [SLICE_SUM_W-1:0]  beat_sum
);

  // Steps counted from the CANCEL beat in the command register (step 0)
  localparam logic [6:0] LAST_READ  = 7'd68;
  localparam logic [6:0] LAST_WRITE = 7'd74;

  logic                           start;
  logic                           busy;
  logic [6:0]                     step;
  logic [1:0]                     occasion_q;
  logic [7:0]                     peak_bin;
  logic [7:0]                     bin;
  logic [4:0]                     tap;

  logic                           peak_read;
  logic                           bin_read;
  logic                           bin_half;
  logic [7:0]                     read_address;

  logic [KERNEL_TAPS-1:0][COEF_W-1:0] coef;
  logic [3:0][COEF_W-1:0]         coef_q;
  logic [7:0][PROFILE_W-1:0]      peak_power;

  // Read tags, index = cycles after the request
  logic [3:1]                     peak_tag_valid;
  logic [3:1]                     peak_tag_half;
  logic [7:1]                     bin_tag_valid;
  logic [7:1]                     bin_tag_half;
  logic [7:1][7:0]                bin_tag_bin;

  logic [3:0][PROFILE_W-1:0]      multiplicand;
  logic [3:0][3:0][PROFILE_W+3:0] product_part;
  logic [3:0][1:0][PROFILE_W+7:0] product_pair;
  logic [3:0][PROFILE_W-1:0]      product;

  logic [3:0][63:0]               old_word;
  logic [3:0][PROFILE_W-1:0]      new_value;
  logic [3:0][PROFILE_W-1:0]      kept_value;
  logic [3:0][63:0]               write_word;
  logic [1:0][PROFILE_W:0]        pair_sum;
  logic [SLICE_SUM_W-1:0]         partial_sum;

  // --------------------------------------------------------------------------
  // Command and sequence
  // --------------------------------------------------------------------------

  assign start  = (command[31:29] == CMD_CANCEL) && !busy;
  assign active = start || busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 7'd1;
    end else if (busy) begin
      busy <= (step != LAST_WRITE);
      step <= step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      occasion_q <= command[28:27];
      peak_bin   <= command[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (command[31:29] == CMD_COEF) begin
      for (int d = 0; d < KERNEL_TAPS; d++) begin
        if (command[20:16] == 5'(d)) begin
          coef[d] <= command[COEF_W-1:0];
        end
      end
    end
  end

  // Peak reads at steps 0 and 1. Bin n is read at steps 4n + 3 (beams 0 to
  // 3) and 4n + 4 (beams 4 to 7) and written back six cycles after each read.
  // The step 0 read leaves straight from the command register, which keeps
  // the first updated sum within 12 cycles of the CANCEL beat.
  assign peak_read = start || (busy && step == 7'd1);
  assign bin_read  = busy && step >= 7'd3 && step <= LAST_READ
                  && (step[1:0] == 2'd3 || step[1:0] == 2'd0);
  assign bin_half  = (step[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      bin <= command[7:0] - 8'd8;
      tap <= '0;
    end else if (bin_read && bin_half) begin
      bin <= bin + 8'd1;
      tap <= tap + 5'd1;
    end
  end

  // One copy of the coefficient per multiplier keeps the fan-out of each bit
  // at one operand row
  always_ff @(posedge clk) begin
    if (bin_read && !bin_half) begin
      for (int p = 0; p < 4; p++) begin
        coef_q[p] <= coef[tap];
      end
    end
  end

  always_comb begin
    if (start) begin
      read_address = {1'b0, command[6:0]};
    end else if (peak_read) begin
      read_address = {1'b1, peak_bin[6:0]};
    end else begin
      read_address = {bin_half, bin[6:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Profile access
  // --------------------------------------------------------------------------

  assign access_valid = peak_read || bin_read || bin_tag_valid[6];
  assign access_write = bin_tag_valid[6];
  assign occasion     = start ? command[28:27] : occasion_q;
  assign address      = bin_tag_valid[6] ? {bin_tag_half[6], bin_tag_bin[6][6:0]} : read_address;
  assign wdata        = write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_tag_valid <= '0;
      bin_tag_valid  <= '0;
    end else begin
      peak_tag_valid <= {peak_tag_valid[2:1], peak_read};
      bin_tag_valid  <= {bin_tag_valid[6:1], bin_read};
    end
  end

  always_ff @(posedge clk) begin
    peak_tag_half <= {peak_tag_half[2:1], !start};
    bin_tag_half  <= {bin_tag_half[6:1], bin_half};
    bin_tag_bin   <= {bin_tag_bin[6:1], bin};
  end

  // Peak powers
  always_ff @(posedge clk) begin
    if (peak_tag_valid[3]) begin
      for (int p = 0; p < 4; p++) begin
        peak_power[4 * int'(peak_tag_half[3]) + p] <= peak_bin[7] ? rdata[p][63:32]
                                                                  : rdata[p][31:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Kernel product, three stages
  // --------------------------------------------------------------------------

  // Bin 0 is read in the cycles that return the peak powers, so its
  // multiplicands come straight from the read data
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (peak_tag_valid[3]) begin
        multiplicand[p] <= peak_bin[7] ? rdata[p][63:32] : rdata[p][31:0];
      end else begin
        multiplicand[p] <= bin_half ? peak_power[4 + p] : peak_power[p];
      end
    end
  end

  // Four-bit digits of the coefficient
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 4; i++) begin
        product_part[p][i] <= multiplicand[p] * coef_q[p][4 * i +: 4];
      end
    end
  end

  // Eight-bit digits
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 2; i++) begin
        product_pair[p][i] <= (PROFILE_W + 8)'(product_part[p][2 * i])
                            + ((PROFILE_W + 8)'(product_part[p][2 * i + 1]) << 4);
      end
    end
  end

  // Full product, bits 47 to 16 kept
  always_ff @(posedge clk) begin
    logic [PROFILE_W+COEF_W-1:0] full;
    for (int p = 0; p < 4; p++) begin
      full       = (PROFILE_W + COEF_W)'(product_pair[p][0])
                 + ((PROFILE_W + COEF_W)'(product_pair[p][1]) << 8);
      product[p] <= full[PROFILE_W+COEF_W-1:COEF_W];
    end
  end

  // --------------------------------------------------------------------------
  // Subtraction and write-back
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (bin_tag_valid[3]) begin
      old_word <= rdata;
    end
  end

  // Subtraction, floored at 0
  always_ff @(posedge clk) begin
    logic [PROFILE_W-1:0] value;
    logic [PROFILE_W:0]   difference;
    for (int p = 0; p < 4; p++) begin
      value      = bin_tag_bin[4][7] ? old_word[p][63:32] : old_word[p][31:0];
      difference = {1'b0, value} - {1'b0, product[p]};
      if (difference[PROFILE_W]) begin
        value = '0;
      end else begin
        value = difference[PROFILE_W-1:0];
      end
      new_value[p]  <= value;
      kept_value[p] <= bin_tag_bin[4][7] ? old_word[p][31:0] : old_word[p][63:32];
    end
  end

  // The other bin of the word is written back as read
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      write_word[p] <= bin_tag_bin[5][7] ? {new_value[p], kept_value[p]}
                                         : {kept_value[p], new_value[p]};
    end
  end

  // --------------------------------------------------------------------------
  // Updated sum
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    pair_sum[0] <= new_value[0] + new_value[1];
    pair_sum[1] <= new_value[2] + new_value[3];
  end

  // Beams 4 to 7 add the sum of beams 0 to 3 from the cycle before
  always_ff @(posedge clk) begin
    partial_sum <= SLICE_SUM_W'(pair_sum[0]) + SLICE_SUM_W'(pair_sum[1])
                 + (bin_tag_half[6] ? partial_sum : '0);
  end

  assign beat_valid = bin_tag_valid[7] && bin_tag_half[7];
  assign beat_bin   = bin_tag_bin[7];
  assign beat_sum   = partial_sum;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cancel_overlap: assert (command[31:29] != CMD_CANCEL || !busy)
        else $error("CANCEL while a cancellation is running");
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_slot: assert (!bin_tag_valid[6] || !(peak_read || bin_read))
        else $error("write-back collides with a read");
    end
  end

  // COEF beat of index i follows the CANCEL beat after i + 1 cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      coef_order: assert (!(busy && step <= 7'(KERNEL_TAPS))
                          || (command[31:29] == CMD_COEF && command[20:16] == 5'(step - 7'd1)))
        else $error("COEF beat missing or out of order at step %0d", step);
    end
  end

endmodule
