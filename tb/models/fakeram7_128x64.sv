// ============================================================================
// fakeram7_128x64.sv
// Simulation model of the kernel SRAM macro
// ============================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // A write replaces the word and the read port returns the old one. An
  // unknown write enable or address corrupts the array, as in the kit.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 128; i++)
          mem[i] <= 'x;
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
