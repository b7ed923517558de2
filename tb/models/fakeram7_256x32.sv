// ============================================================================
// fakeram7_256x32.sv
// Simulation model of the 256x32 table macro
// ============================================================================

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // A write replaces the word and the read returns the old one. An unknown
  // enable or address spoils the whole array, as the kit's model does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
