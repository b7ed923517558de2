// ============================================================================
// lane_rotator.sv
// Root sequence rotation of one lane
// ============================================================================

module lane_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_first,
  input  logic [7:0]  root,

  input  logic        table_write,
  input  logic        table_read,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  output logic        table_rdata_valid,

  output logic        idle,

  output logic        x_valid,
  output logic [15:0] x_re,
  output logic [15:0] x_im,
  input  logic        x_ready
);

  import prach_pkg::*;
  import lane_root_pkg::*;

  localparam logic [7:0] LAST_SUBCARRIER = 8'(SUBCARRIERS - 1);
  localparam int         TABLE_LATENCY   = 3;

  function automatic logic [7:0] add_mod139(input logic [7:0] left, input logic [7:0] right);
    logic [8:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    if (sum >= 9'(SUBCARRIERS)) begin
      sum = sum - 9'(SUBCARRIERS);
    end
    return sum[7:0];
  endfunction

  function automatic logic [7:0] sub_mod139(input logic [7:0] left, input logic [7:0] right);
    logic [8:0] difference;
    difference = {1'b0, left} - {1'b0, right};
    if (difference[8]) begin
      difference = difference + 9'(SUBCARRIERS);
    end
    return difference[7:0];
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
  function automatic logic signed [19:0] booth_quarter(input logic signed [15:0] value,
                                                       input logic [23:0] code, input int quarter);
    logic signed [19:0] row [2];
    logic [2:0]         carries;
    logic [2:0]         digit;
    carries = '0;
    for (int k = 0; k < 2; k++) begin
      digit  = code[3*(2*quarter+k) +: 3];
      row[k] = digit[0] ? 20'(value) : (digit[1] ? 20'(value) <<< 1 : 20'sd0);
      row[k] = row[k] ^ {20{digit[2]}};
      carries[2*k] = digit[2];
    end
    return row[0] + (row[1] <<< 2) + 20'(carries);
  endfunction

  // ==========================================================================
  // Sample issue
  // ==========================================================================

  logic [7:0]  sample;
  logic [7:0]  phase;
  logic [7:0]  step;
  logic [7:0]  inverse_q;
  logic        table_access;
  logic        from_beat;
  logic        issue_read;
  logic        issue_zero;
  logic        issue;
  logic [15:0] root_entry;
  logic [7:0]  step_now;
  logic [7:0]  inverse_now;
  logic [31:0] subcarrier;

  assign table_access = table_write | table_read;
  assign from_beat    = sample <= LAST_SUBCARRIER;

  // A table access wins the SRAM port and the transform's read waits one
  // cycle. Neither is lost if the caller breaks the idle rule. x_ready is
  // taken at issue, six cycles ahead of the sample, and lane_ifft holds it high.
  assign issue_read = from_beat & beat_valid & x_ready & ~table_access;
  assign issue_zero = ~from_beat & x_ready;
  assign issue      = issue_read | issue_zero;

  assign beat_ready = issue_read & (sample[0] | (sample == LAST_SUBCARRIER));
  assign subcarrier = sample[0] ? beat_data[63:32] : beat_data[31:0];
  assign idle       = (sample == 8'd0) & ~beat_valid;

  // The root arrives with pair 0, so sample 0 takes its first step and
  // inverse from the table
  assign root_entry  = ROOT_TABLE[root];
  assign step_now    = (sample == 8'd0) ? root_entry[15:8] : step;
  assign inverse_now = (sample == 8'd0) ? root_entry[7:0] : inverse_q;

  // Phase accumulators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample    <= 8'd0;
      phase     <= 8'd0;
      step      <= 8'd0;
      inverse_q <= 8'd0;
    end else begin
      if (issue) begin
        sample <= sample + 8'd1;
      end
      if (issue_read) begin
        inverse_q <= inverse_now;
        step      <= sub_mod139(step_now, inverse_now);
        if (sample == LAST_SUBCARRIER) begin
          phase <= 8'd0;
        end else begin
          phase <= add_mod139(phase, step_now);
        end
      end
    end
  end

  // ==========================================================================
  // Exponential table
  // ==========================================================================

  logic        table_ce;
  logic [7:0]  table_address;
  logic [31:0] table_word;

  assign table_ce      = issue_read | table_access;
  assign table_address = table_access ? table_addr : phase;

  sram_sp_256x32 u_table (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (table_ce),
    .we          (table_write),
    .addr        (table_address),
    .wdata       (table_wdata),
    .rdata       (table_word)
  );

  assign table_rdata = table_word;

  // Alignment with the table read, subcarrier held in Booth digits
  logic [TABLE_LATENCY-1:0] read_pending;
  logic [TABLE_LATENCY-1:0] sample_pending;
  logic [TABLE_LATENCY-1:0] zero_pending;
  logic [47:0]              subcarrier_delay [TABLE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending   <= '0;
      sample_pending <= '0;
      zero_pending   <= '0;
    end else begin
      read_pending   <= {read_pending[TABLE_LATENCY-2:0], table_read & ~table_write};
      sample_pending <= {sample_pending[TABLE_LATENCY-2:0], issue};
      zero_pending   <= {zero_pending[TABLE_LATENCY-2:0], issue_zero};
    end
  end

  always_ff @(posedge clk) begin
    subcarrier_delay[0] <= {booth_code(subcarrier[31:16]), booth_code(subcarrier[15:0])};
    for (int index = 1; index < TABLE_LATENCY; index++) begin
      subcarrier_delay[index] <= subcarrier_delay[index-1];
    end
  end

  assign table_rdata_valid = read_pending[TABLE_LATENCY-1];

  // ==========================================================================
  // Product with the conjugate
  // ==========================================================================

  logic [23:0]        y_i;
  logic [23:0]        y_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;

  assign y_i = subcarrier_delay[TABLE_LATENCY-1][23:0];
  assign y_q = subcarrier_delay[TABLE_LATENCY-1][47:24];
  assign e_i = table_word[15:0];
  assign e_q = table_word[31:16];

  // Quarter products, two subcarrier digits each
  localparam int II = 0;
  localparam int QQ = 1;
  localparam int QI = 2;
  localparam int IQ = 3;

  logic               quarter_valid;
  logic               quarter_zero;
  logic signed [19:0] quarter [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= sample_pending[TABLE_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    quarter_zero <= zero_pending[TABLE_LATENCY-1];
    for (int q = 0; q < 4; q++) begin
      quarter[II][q] <= booth_quarter(e_i, y_i, q);
      quarter[QQ][q] <= booth_quarter(e_q, y_q, q);
      quarter[QI][q] <= booth_quarter(e_i, y_q, q);
      quarter[IQ][q] <= booth_quarter(e_q, y_i, q);
    end
  end

  // Lower and upper halves of re = Yi Ei + Yq Eq and im = Yq Ei - Yi Eq
  logic               half_valid;
  logic               half_zero;
  logic signed [25:0] re_low;
  logic signed [25:0] re_high;
  logic signed [25:0] im_low;
  logic signed [25:0] im_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_zero <= quarter_zero;
    re_low    <= 26'(quarter[II][0]) + (26'(quarter[II][1]) <<< 4)
               + 26'(quarter[QQ][0]) + (26'(quarter[QQ][1]) <<< 4);
    re_high   <= 26'(quarter[II][2]) + (26'(quarter[II][3]) <<< 4)
               + 26'(quarter[QQ][2]) + (26'(quarter[QQ][3]) <<< 4);
    im_low    <= 26'(quarter[QI][0]) + (26'(quarter[QI][1]) <<< 4)
               - 26'(quarter[IQ][0]) - (26'(quarter[IQ][1]) <<< 4);
    im_high   <= 26'(quarter[QI][2]) + (26'(quarter[QI][3]) <<< 4)
               - 26'(quarter[IQ][2]) - (26'(quarter[IQ][3]) <<< 4);
  end

  // Sums with the rounding constant
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign sum_re = (33'(re_high) <<< 8) + 33'(re_low) + 33'sd32768;
  assign sum_im = (33'(im_high) <<< 8) + 33'(im_low) + 33'sd32768;

  // Shift and saturation
  function automatic logic [15:0] saturate(input logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 16'h8000 : 16'h7fff;
    end
    return value[31:16];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= half_valid;
    end
  end

  // Samples 139 to 255 read no table word, and the read data of such a cycle
  // is undefined. Their output is forced to zero.
  always_ff @(posedge clk) begin
    x_re <= half_zero ? 16'd0 : saturate(sum_re);
    x_im <= half_zero ? 16'd0 : saturate(sum_im);
  end

endmodule
