// ============================================================================
// sram_sp_256x64.sv
// Single-port 256x64 profile SRAM wrapper
// ============================================================================

module sram_sp_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic        macro_clk;
  logic [63:0] macro_rdata;

  // Pin registers, loaded only with a request. The macro's output is taken
  // in the cycle after an access and held otherwise, where the macro would
  // give x.
  always_ff @(posedge clk) begin
    ce_q   <= ce;
    read_q <= ce_q;
    if (ce) begin
      we_q   <= we;
      addr_q <= addr;
    end
    if (ce && we) begin
      wdata_q <= wdata;
    end
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

  // Macro clock, passed only at the edge of an access
  cell_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

endmodule
