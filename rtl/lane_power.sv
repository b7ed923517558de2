// ============================================================================
// lane_power.sv
// Bin power scaled and saturated to 28 bits
// ============================================================================

module lane_power (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [23:0] in_re,
  input  logic [23:0] in_im,
  input  logic [7:0]  in_position,

  output logic        power_valid,
  output logic [27:0] power,
  output logic [7:0]  power_position
);

  // Byte products of x = a 2^16 + b 2^8 + c (a signed, b and c unsigned)
  typedef struct packed {
    logic signed [15:0] aa;
    logic signed [16:0] ab;
    logic signed [16:0] ac;
    logic        [15:0] bb;
    logic        [15:0] bc;
    logic        [15:0] cc;
  } pieces_t;

  function automatic pieces_t byte_products(input logic [23:0] value);
    logic signed [7:0] a;
    logic signed [8:0] b;
    logic signed [8:0] c;
    a = value[23:16];
    b = {1'b0, value[15:8]};
    c = {1'b0, value[7:0]};
    byte_products.aa = a * a;
    byte_products.ab = a * b;
    byte_products.ac = a * c;
    byte_products.bb = value[15:8] * value[15:8];
    byte_products.bc = value[15:8] * value[7:0];
    byte_products.cc = value[7:0] * value[7:0];
  endfunction

  // x^2 = aa 2^32 + ab 2^25 + ac 2^17 + bb 2^16 + bc 2^9 + cc
  function automatic logic signed [47:0] square(input pieces_t pieces);
    return (48'(pieces.aa) <<< 32) + (48'(pieces.ab) <<< 25) + (48'(pieces.ac) <<< 17)
         + (48'({1'b0, pieces.bb}) <<< 16) + (48'({1'b0, pieces.bc}) <<< 9)
         + 48'({1'b0, pieces.cc});
  endfunction

  // ==========================================================================
  // Byte products
  // ==========================================================================

  logic       pieces_valid;
  logic [7:0] pieces_position;
  pieces_t    re_pieces;
  pieces_t    im_pieces;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pieces_valid <= 1'b0;
    end else begin
      pieces_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pieces_position <= in_position;
    re_pieces       <= byte_products(in_re);
    im_pieces       <= byte_products(in_im);
  end

  // ==========================================================================
  // Squares
  // ==========================================================================

  logic               square_valid;
  logic [7:0]         square_position;
  logic signed [47:0] re_square;
  logic signed [47:0] im_square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= pieces_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_position <= pieces_position;
    re_square       <= square(re_pieces);
    im_square       <= square(im_pieces);
  end

  // ==========================================================================
  // Sum, scale and saturation
  // ==========================================================================

  logic [48:0] magnitude;
  logic [33:0] scaled;

  assign magnitude = 49'(unsigned'(re_square)) + 49'(unsigned'(im_square));
  assign scaled    = magnitude[48:15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    power_position <= square_position;
    power          <= (scaled[33:28] != 6'd0) ? 28'hfff_ffff : scaled[27:0];
  end

endmodule
