// ============================================================================
// sram_1r1w_128x64.sv
// Transform delay register file with registered pins
// ============================================================================

module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_enable,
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
  logic        read_q;
  logic        write_clk;
  logic        read_clk;
  logic [63:0] macro_rdata;

  // Pin registers, loaded only with a request of their port. The macro's
  // output is taken in the cycle after a read and held otherwise, where the
  // macro would give x.
  always_ff @(posedge clk) begin
    wen_q  <= wen;
    ren_q  <= ren;
    read_q <= ren_q;
    if (wen) begin
      waddr_q <= waddr;
      wdata_q <= wdata;
    end
    if (ren) begin
      raddr_q <= raddr;
    end
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

  // Port clocks, each passed only at the edge of its port's access
  cell_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen_q),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  cell_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren_q),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rdata)
  );

endmodule
