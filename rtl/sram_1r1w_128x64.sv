// ============================================================================
// sram_1r1w_128x64.sv
// Transform delay register file with registered pins
// ============================================================================

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic [63:0] macro_rdata;

  // Pin registers
  always_ff @(posedge clk) begin
    wen_q   <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
    ren_q   <= ren;
    raddr_q <= raddr;
    rdata   <= macro_rdata;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

endmodule
