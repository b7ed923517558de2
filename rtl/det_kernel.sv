// ============================================================================
// det_kernel.sv
// Cancellation kernel SRAM and its register port
// ============================================================================

module det_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        coef_read,
  input  logic [6:0]  coef_addr,
  output logic        coef_valid,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_addr,
  input  logic [63:0] reg_wdata,
  output logic        reg_rdata_valid,

  output logic [63:0] rdata
);

  // Register accesses are refused while an occasion is in detection, and an
  // occasion issues its first kernel read more than 256 cycles after it
  // starts, so the two users never meet at the port.
  logic       port_ce;
  logic [6:0] port_addr;

  assign port_ce   = coef_read || reg_write || reg_read;
  assign port_addr = coef_read ? coef_addr : reg_addr;

  sram_sp_128x64 u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (port_ce),
    .we          (reg_write && !coef_read),
    .addr        (port_addr),
    .wdata       (reg_wdata),
    .rdata       (rdata)
  );

  // Read data valid
  logic [2:0] coef_stage;
  logic [2:0] reg_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_stage <= '0;
      reg_stage  <= '0;
    end
    else begin
      coef_stage <= {coef_stage[1:0], coef_read};
      reg_stage  <= {reg_stage[1:0], reg_read && !coef_read};
    end
  end

  assign coef_valid      = coef_stage[2];
  assign reg_rdata_valid = reg_stage[2];

endmodule
