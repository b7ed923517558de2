// ============================================================================
// sram_sp_256x32.sv
// Exponential table SRAM with registered pins
// ============================================================================

module sram_sp_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] macro_rdata;

  // Pin registers
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
    rdata   <= macro_rdata;
  end

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

endmodule
