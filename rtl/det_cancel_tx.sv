// ============================================================================
// det_cancel_tx.sv
// Command bus beats and output register
// ============================================================================

module det_cancel_tx
  import prach_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 request_valid,
  input  logic [2:0]           request_kind,
  input  logic [1:0]           request_occasion,
  input  logic [7:0]           request_bin,
  input  logic [4:0]           request_fraction,
  input  logic [3:0]           request_slot,
  output logic                 request_ready,

  output logic                 coef_read,
  output logic [6:0]           coef_addr,
  input  logic                 coef_valid,
  input  logic [63:0]          coef_data,

  output logic [CMD_BUS_W-1:0] cmd_data,
  output logic                 cancel_sent
);

  // --------------------------------------------------------------------------
  // Cancellation burst
  // --------------------------------------------------------------------------

  // Step 0 takes the request. Kernel word i is read at step 1 + 4i and held
  // from step 4 + 4i, the CANCEL beat is built at step 4 and COEF j at step
  // 5 + j, so every word arrives just before its four coefficients leave.
  logic       bursting;
  logic [4:0] step;
  logic [1:0] occasion;
  logic [7:0] bin;
  logic [6:0] word_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursting <= 1'b0;
      step     <= '0;
    end
    else if (request_valid && request_ready && request_kind == CMD_CANCEL) begin
      bursting <= 1'b1;
      step     <= 5'd1;
    end
    else if (bursting) begin
      step <= step + 5'd1;
      if (step == 5'd21)
        bursting <= 1'b0;
    end
  end

  assign request_ready = !bursting;

  // Kernel of fraction f starts at word 5 (f + 8)
  logic [4:0] kernel_index;

  assign kernel_index = request_fraction + 5'd8;

  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      occasion  <= request_occasion;
      bin       <= request_bin;
      word_addr <= {kernel_index, 2'b00} + 7'(kernel_index);
    end
    else if (coef_read) begin
      word_addr <= word_addr + 7'd1;
    end
  end

  assign coef_read = bursting && step[1:0] == 2'd1 && step <= 5'd17;
  assign coef_addr = word_addr;

  logic [63:0] coef_word;

  always_ff @(posedge clk) begin
    if (coef_valid)
      coef_word <= coef_data;
  end

  // --------------------------------------------------------------------------
  // Beat and output register
  // --------------------------------------------------------------------------

  logic [CMD_BUS_W-1:0] beat;
  logic [4:0]           coef_index;
  logic [1:0]           coef_lane;

  assign coef_index = step - 5'd5;
  assign coef_lane  = coef_index[1:0];

  always_comb begin
    beat = '0;
    if (bursting) begin
      if (step == 5'd4) begin
        beat[31:29] = CMD_CANCEL;
        beat[28:27] = occasion;
        beat[7:0]   = bin;
      end
      else if (step >= 5'd5) begin
        beat[31:29] = CMD_COEF;
        beat[28:27] = occasion;
        beat[20:16] = coef_index;
        beat[15:0]  = coef_word[16 * coef_lane +: 16];
      end
    end
    else if (request_valid && request_kind != CMD_CANCEL) begin
      beat[31:29] = request_kind;
      beat[28:27] = request_occasion;
      if (request_kind == CMD_RELEASE)
        beat[3:0] = request_slot;
    end
  end

  logic [2:0]  cmd_kind;
  logic [28:0] cmd_fields;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_kind <= CMD_IDLE;
    else
      cmd_kind <= beat[31:29];
  end

  always_ff @(posedge clk) begin
    cmd_fields <= beat[28:0];
  end

  assign cmd_data    = {cmd_kind, cmd_fields};
  assign cancel_sent = cmd_kind == CMD_CANCEL;

endmodule
