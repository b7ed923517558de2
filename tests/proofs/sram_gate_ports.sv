// ============================================================================
// sram_gate_ports.sv
// SRAM wrappers in func mode for gate proofs
// ============================================================================

// rst_n only names the job's reset and reaches nothing, so every input of
// the wrapper is free from the first tick, the reset ticks included.

// ============================================================================
// Profile SRAM
// ============================================================================

module proof_sram_gate_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  sram_sp_256x64 u_sram (
    .clk         (clk),
    .test_enable (1'b0),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (rdata)
  );

endmodule

// ============================================================================
// Transform delay register file
// ============================================================================

module proof_sram_gate_1r1w (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  sram_1r1w_128x64 u_sram (
    .clk         (clk),
    .test_enable (1'b0),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (wdata),
    .ren         (ren),
    .raddr       (raddr),
    .rdata       (rdata)
  );

endmodule
