// ============================================================================
// det_interp.sv
// Peak fraction in sixteenths through a quotient table
// ============================================================================

module det_interp
  import prach_pkg::*;
  import det_interp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [7:0]            peak_bin,
  input  logic [COMBINED_W-1:0] peak_value,

  output logic                  read_valid,
  output logic [6:0]            read_addr,
  input  logic                  read_data_valid,
  input  logic [63:0]           read_data,

  output logic                  done,
  output logic [4:0]            fraction
);

  typedef enum logic [2:0] {
    IDLE,
    READ_AFTER,
    WAIT,
    DIFFERENCE,
    CURVATURE,
    CHECK,
    DIVIDE,
    FINISH
  } state_t;

  localparam int LEVELS      = 1 << QUOTIENT_BITS;
  localparam int INDEX_W     = $clog2(QUOTIENT_BITS);
  localparam int REMAINDER_W = 34 + QUOTIENT_BITS;

  state_t             state;
  logic [1:0]         word_count;
  logic [INDEX_W-1:0] bit_index;

  logic [7:0] before_bin;
  logic [7:0] after_bin;

  assign before_bin = peak_bin - 8'd1;
  assign after_bin  = peak_bin + 8'd1;

  // --------------------------------------------------------------------------
  // Neighbour reads
  // --------------------------------------------------------------------------

  assign read_valid = (state == IDLE && start) || state == READ_AFTER;
  assign read_addr  = state == READ_AFTER ? after_bin[6:0] : before_bin[6:0];

  logic [COMBINED_W-1:0] before_value;
  logic [COMBINED_W-1:0] after_value;

  always_ff @(posedge clk) begin
    if (state == WAIT && read_data_valid) begin
      if (word_count == 2'd0)
        before_value <= before_bin[7] ? read_data[63:32] : read_data[31:0];
      else
        after_value <= after_bin[7] ? read_data[63:32] : read_data[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Curvature v = 2b - a - c and slope c - a
  // --------------------------------------------------------------------------

  logic signed [34:0] twice_less_before;
  logic signed [32:0] slope;
  logic signed [34:0] curvature;
  logic        [31:0] slope_size;
  logic               slope_negative;

  always_ff @(posedge clk) begin
    if (state == DIFFERENCE) begin
      twice_less_before <= $signed({2'b00, peak_value, 1'b0}) - $signed({3'b000, before_value});
      slope             <= $signed({1'b0, after_value}) - $signed({1'b0, before_value});
    end
    if (state == CURVATURE) begin
      curvature      <= twice_less_before - $signed({3'b000, after_value});
      slope_negative <= slope[32];
      slope_size     <= slope[32] ? 32'(-slope) : slope[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Restoring divide, min(64, floor(64 |c - a| / v))
  // --------------------------------------------------------------------------

  // With |c - a| < v the quotient is below 64 and takes six steps, with
  // the divisor v x 32 down to v.
  logic [REMAINDER_W-1:0] remainder;
  logic [QUOTIENT_BITS:0] quotient;
  logic [REMAINDER_W-1:0] divisor;
  logic [REMAINDER_W:0]   trial;

  assign trial = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      remainder <= REMAINDER_W'(slope_size) << QUOTIENT_BITS;
      divisor   <= REMAINDER_W'(curvature[33:0]) << (QUOTIENT_BITS - 1);
      bit_index <= INDEX_W'(QUOTIENT_BITS - 1);
      if (curvature <= 0 || slope_size == 32'd0)
        quotient <= '0;
      else if ({3'b000, slope_size} >= curvature[34:0])
        quotient <= (QUOTIENT_BITS + 1)'(LEVELS);
      else
        quotient <= '0;
    end
    else if (state == DIVIDE) begin
      bit_index <= bit_index - INDEX_W'(1);
      divisor   <= divisor >> 1;
      if (!trial[REMAINDER_W]) begin
        remainder           <= trial[REMAINDER_W-1:0];
        quotient[bit_index] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic divide_needed;

  assign divide_needed = curvature > 0 && slope_size != 32'd0 && {3'b000, slope_size} < curvature[34:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      word_count <= '0;
      done       <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          word_count <= '0;
          if (start)
            state <= READ_AFTER;
        end
        READ_AFTER: begin
          state <= WAIT;
        end
        WAIT: begin
          if (read_data_valid)
            word_count <= word_count + 2'd1;
          if (read_data_valid && word_count == 2'd1)
            state <= DIFFERENCE;
        end
        DIFFERENCE: begin
          state <= CURVATURE;
        end
        CURVATURE: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= divide_needed ? DIVIDE : FINISH;
        end
        DIVIDE: begin
          if (bit_index == '0)
            state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Fraction table
  // --------------------------------------------------------------------------

  logic [3:0] magnitude;

  assign magnitude = FRACTION_TABLE[quotient];

  always_ff @(posedge clk) begin
    if (state == FINISH)
      fraction <= slope_negative ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

endmodule
