// ============================================================================
// lane_ifft_twiddle.sv
// Pipelined twiddle multiplier with coefficient ROM
// ============================================================================

module lane_ifft_twiddle #(
  parameter int SIZE = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [23:0] in_re,
  input  logic [23:0] in_im,

  output logic        out_valid,
  output logic [23:0] out_re,
  output logic [23:0] out_im
);

  localparam int POSITION_W = $clog2(SIZE);
  localparam int OFFSET_W   = POSITION_W - 2;
  localparam int SCALE      = 8 - POSITION_W;

  // round(16384 cos(2 pi index / 256)) for index 0 to 64
  function automatic logic [14:0] quarter_cosine(input logic [6:0] index);
    case (index)
      7'd0:    return 15'd16384;
      7'd1:    return 15'd16379;
      7'd2:    return 15'd16364;
      7'd3:    return 15'd16340;
      7'd4:    return 15'd16305;
      7'd5:    return 15'd16261;
      7'd6:    return 15'd16207;
      7'd7:    return 15'd16143;
      7'd8:    return 15'd16069;
      7'd9:    return 15'd15986;
      7'd10:   return 15'd15893;
      7'd11:   return 15'd15791;
      7'd12:   return 15'd15679;
      7'd13:   return 15'd15557;
      7'd14:   return 15'd15426;
      7'd15:   return 15'd15286;
      7'd16:   return 15'd15137;
      7'd17:   return 15'd14978;
      7'd18:   return 15'd14811;
      7'd19:   return 15'd14635;
      7'd20:   return 15'd14449;
      7'd21:   return 15'd14256;
      7'd22:   return 15'd14053;
      7'd23:   return 15'd13842;
      7'd24:   return 15'd13623;
      7'd25:   return 15'd13395;
      7'd26:   return 15'd13160;
      7'd27:   return 15'd12916;
      7'd28:   return 15'd12665;
      7'd29:   return 15'd12406;
      7'd30:   return 15'd12140;
      7'd31:   return 15'd11866;
      7'd32:   return 15'd11585;
      7'd33:   return 15'd11297;
      7'd34:   return 15'd11003;
      7'd35:   return 15'd10702;
      7'd36:   return 15'd10394;
      7'd37:   return 15'd10080;
      7'd38:   return 15'd9760;
      7'd39:   return 15'd9434;
      7'd40:   return 15'd9102;
      7'd41:   return 15'd8765;
      7'd42:   return 15'd8423;
      7'd43:   return 15'd8076;
      7'd44:   return 15'd7723;
      7'd45:   return 15'd7366;
      7'd46:   return 15'd7005;
      7'd47:   return 15'd6639;
      7'd48:   return 15'd6270;
      7'd49:   return 15'd5897;
      7'd50:   return 15'd5520;
      7'd51:   return 15'd5139;
      7'd52:   return 15'd4756;
      7'd53:   return 15'd4370;
      7'd54:   return 15'd3981;
      7'd55:   return 15'd3590;
      7'd56:   return 15'd3196;
      7'd57:   return 15'd2801;
      7'd58:   return 15'd2404;
      7'd59:   return 15'd2006;
      7'd60:   return 15'd1606;
      7'd61:   return 15'd1205;
      7'd62:   return 15'd804;
      7'd63:   return 15'd402;
      default: return 15'd0;
    endcase
  endfunction

  // Radix-4 Booth digit of bits {2k+1, 2k, 2k-1}: {negative, double, single}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic negative;
    logic double;
    logic single;
    single   = bits[1] ^ bits[0];
    double   = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] & ~(bits[1] & bits[0]);
    return {negative, double, single};
  endfunction

  function automatic logic [23:0] booth_code(input logic [15:0] value);
    logic [16:0] padded;
    padded = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      booth_code[3*k +: 3] = booth_digit(padded[2*k +: 3]);
    end
  endfunction

  // Value times Booth digits 2q and 2q + 1. A negative row is inverted and
  // its carry is added as a separate operand.
  function automatic logic signed [27:0] booth_quarter(input logic signed [23:0] value,
                                                       input logic [23:0] code, input int quarter);
    logic signed [27:0] row [2];
    logic [2:0]         carries;
    logic [2:0]         digit;
    carries = '0;
    for (int k = 0; k < 2; k++) begin
      digit  = code[3*(2*quarter+k) +: 3];
      row[k] = digit[0] ? 28'(value) : (digit[1] ? 28'(value) <<< 1 : 28'sd0);
      row[k] = row[k] ^ {28{digit[2]}};
      carries[2*k] = digit[2];
    end
    return row[0] + (row[1] <<< 2) + 28'(carries);
  endfunction

  // ==========================================================================
  // Coefficient of the next sample
  // ==========================================================================

  // Position (SIZE/2) k1 + (SIZE/4) k2 + n3 takes the angle n3 (k1 + 2 k2)
  // in units of 2 pi / SIZE
  function automatic logic [POSITION_W-1:0] angle_of(input logic [POSITION_W-1:0] position);
    logic [1:0]          factor;
    logic [OFFSET_W-1:0] offset;
    factor = {position[POSITION_W-2], position[POSITION_W-1]};
    offset = position[OFFSET_W-1:0];
    return POSITION_W'(offset) * POSITION_W'(factor);
  endfunction

  logic [POSITION_W-1:0] position;
  logic [POSITION_W-1:0] size_angle;
  logic [7:0]            angle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position   <= '0;
      size_angle <= '0;
    end else if (in_valid) begin
      position   <= position + 1'b1;
      size_angle <= angle_of(position + 1'b1);
    end
  end

  // Angle in units of 2 pi / 256
  assign angle = 8'(size_angle) << SCALE;

  // Quadrant fold of the quarter-wave table. Rounding half away from zero is
  // odd-symmetric, so the fold is exact. The largest angle is 189, so
  // quadrant 3 is never reached.
  logic [1:0]         quadrant;
  logic [5:0]         offset;
  logic signed [15:0] near;
  logic signed [15:0] far;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign quadrant = angle[7:6];
  assign offset   = angle[5:0];
  assign near     = 16'(quarter_cosine({1'b0, offset}));
  assign far      = 16'(quarter_cosine(7'd64 - {1'b0, offset}));

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = near;
        sine   = far;
      end
      2'd1: begin
        cosine = -far;
        sine   = near;
      end
      2'd2: begin
        cosine = -near;
        sine   = -far;
      end
      default: begin
        cosine = far;
        sine   = -near;
      end
    endcase
  end

  // ==========================================================================
  // Complex multiplier
  // ==========================================================================

  // Input register, coefficients in Booth digits
  logic               input_valid;
  logic signed [23:0] t_re;
  logic signed [23:0] t_im;
  logic [23:0]        c_re;
  logic [23:0]        c_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_re <= in_re;
    t_im <= in_im;
    c_re <= booth_code(cosine);
    c_im <= booth_code(sine);
  end

  // Quarter products, two coefficient digits each
  localparam int RR = 0;
  localparam int II = 1;
  localparam int RI = 2;
  localparam int IR = 3;

  logic               quarter_valid;
  logic signed [27:0] quarter [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter[RR][q] <= booth_quarter(t_re, c_re, q);
      quarter[II][q] <= booth_quarter(t_im, c_im, q);
      quarter[RI][q] <= booth_quarter(t_re, c_im, q);
      quarter[IR][q] <= booth_quarter(t_im, c_re, q);
    end
  end

  // Real products
  logic               product_valid;
  logic signed [39:0] product [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product[p] <= 40'(quarter[p][0]) + (40'(quarter[p][1]) <<< 4)
                  + (40'(quarter[p][2]) <<< 8) + (40'(quarter[p][3]) <<< 12);
    end
  end

  // Complex sum, rounding and shift
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  assign sum_re = product[RR] - product[II] + 40'sd8192;
  assign sum_im = product[RI] + product[IR] + 40'sd8192;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= sum_re[37:14];
    out_im <= sum_im[37:14];
  end

endmodule
