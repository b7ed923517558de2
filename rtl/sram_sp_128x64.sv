// ============================================================================
// sram_sp_128x64.sv
// Kernel SRAM wrapper with pin registers
// ============================================================================

module sram_sp_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_rdata;

  // Pin registers
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
    rdata   <= macro_rdata;
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

endmodule
