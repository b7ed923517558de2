// ============================================================================
// det_noise.sv
// Noise floor and detection threshold of an occasion
// ============================================================================

module det_noise
  import prach_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  clear,
  input  logic                  beat_valid,
  input  logic                  beat_updated,
  input  logic [COMBINED_W-1:0] beat_value,

  input  logic [7:0]            thr_mult,
  input  logic [23:0]           thr_min,

  output logic                  noise_valid,
  output logic [31:0]           noise,
  output logic [32:0]           threshold
);

  typedef enum logic [2:0] {
    IDLE,
    ACCUMULATE,
    CARRY,
    MULTIPLY,
    COMPARE,
    DONE
  } state_t;

  state_t     state;
  logic [8:0] beat_count;
  logic [2:0] step;
  logic       accept;

  assign accept = state == ACCUMULATE && beat_valid && !beat_updated && !beat_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      beat_count <= '0;
      step       <= '0;
    end
    else if (clear) begin
      state      <= ACCUMULATE;
      beat_count <= '0;
      step       <= '0;
    end
    else begin
      case (state)
        ACCUMULATE: begin
          beat_count <= beat_count + 9'(accept);
          if (beat_count[8])
            state <= CARRY;
        end
        CARRY: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          step <= step + 3'd1;
          if (step == 3'd7)
            state <= COMPARE;
        end
        COMPARE: begin
          state <= DONE;
        end
        default: begin
        end
      endcase
    end
  end

  assign noise_valid = state == DONE;

  // --------------------------------------------------------------------------
  // Sum of the 256 bins
  // --------------------------------------------------------------------------

  // The 40-bit sum is kept as a 32-bit word and an 8-bit upper count, with
  // the carry added one cycle late, to keep the add to 32 bits. The last
  // carry lands in the cycle after the 256th beat, before CARRY.
  logic [31:0] sum_low;
  logic        sum_carry;
  logic [7:0]  sum_high;
  logic [32:0] sum_next;

  assign sum_next = {1'b0, sum_low} + {1'b0, beat_value};

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_low   <= '0;
      sum_carry <= 1'b0;
      sum_high  <= '0;
    end
    else if (state == ACCUMULATE) begin
      sum_high  <= sum_high + 8'(sum_carry);
      sum_carry <= accept && sum_next[32];
      if (accept)
        sum_low <= sum_next[31:0];
    end
  end

  assign noise = {sum_high, sum_low[31:8]};

  // --------------------------------------------------------------------------
  // Threshold, max(THR_MIN, (N x THR_MULT) >> 4)
  // --------------------------------------------------------------------------

  // Shift-and-add multiplier, one multiplier bit a cycle. The addend for
  // the next step is selected a cycle ahead to keep the adder alone in the
  // cycle.
  logic [31:0] product_high;
  logic [7:0]  product_low;
  logic [31:0] addend;
  logic [32:0] partial;

  assign partial = {1'b0, product_high} + {1'b0, addend};

  always_ff @(posedge clk) begin
    if (state == CARRY) begin
      product_high <= '0;
      product_low  <= thr_mult;
      addend       <= thr_mult[0] ? noise : '0;
    end
    else if (state == MULTIPLY) begin
      product_high <= partial[32:1];
      product_low  <= {partial[0], product_low[7:1]};
      addend       <= product_low[1] ? noise : '0;
    end
  end

  // The threshold saturates at 33 bits, above every combined bin
  logic [35:0] scaled;

  assign scaled = {product_high, product_low[7:4]};

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      if (scaled > 36'(thr_min))
        threshold <= |scaled[35:33] ? '1 : scaled[32:0];
      else
        threshold <= 33'(thr_min);
    end
  end

endmodule
