// ============================================================================
// det_profile.sv
// Combined-profile SRAMs of the four occasions
// ============================================================================

module det_profile
  import prach_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [1:0]            occasion,

  input  logic                  beat_valid,
  input  logic                  beat_updated,
  input  logic [7:0]            beat_bin,
  input  logic [COMBINED_W-1:0] beat_value,
  output logic                  update_written,

  input  logic                  read_valid,
  input  logic [6:0]            read_addr,
  output logic                  read_data_valid,
  output logic [63:0]           read_data
);

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic stream_write;
  logic update_read;

  assign stream_write = beat_valid && !beat_updated && beat_bin[7];
  assign update_read  = beat_valid && beat_updated;

  // Low bin of each stream pair
  logic [COMBINED_W-1:0] low_hold;

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_updated && !beat_bin[7])
      low_hold <= beat_value;
  end

  // Read-modify-write of an updated sum
  //
  // The word is read in cycle t and written back in cycle t + 3, when the
  // read data leaves the wrapper. The combiner spaces updated sums four
  // cycles apart, so one holding register is enough.
  logic [2:0]            rmw_stage;
  logic [6:0]            rmw_addr;
  logic                  rmw_high;
  logic [COMBINED_W-1:0] rmw_value;
  logic                  rmw_write;
  logic [63:0]           merged;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rmw_stage <= '0;
    else
      rmw_stage <= {rmw_stage[1:0], update_read};
  end

  always_ff @(posedge clk) begin
    if (update_read) begin
      rmw_addr  <= beat_bin[6:0];
      rmw_high  <= beat_bin[7];
      rmw_value <= beat_value;
    end
  end

  assign rmw_write = rmw_stage[2];

  always_comb begin
    if (rmw_high)
      merged = {rmw_value, read_data[31:0]};
    else
      merged = {read_data[63:32], rmw_value};
  end

  assign update_written = rmw_write;

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  logic        port_ce;
  logic        port_we;
  logic [6:0]  port_word;
  logic [63:0] port_wdata;

  always_comb begin
    port_ce    = rmw_write || update_read || stream_write || read_valid;
    port_we    = rmw_write || stream_write;
    port_wdata = {beat_value, low_hold};
    if (rmw_write) begin
      port_word  = rmw_addr;
      port_wdata = merged;
    end
    else if (beat_valid) begin
      port_word = beat_bin[6:0];
    end
    else begin
      port_word = read_addr;
    end
  end

  // Occasions 0 and 2 in SRAM 0, 1 and 3 in SRAM 1
  logic [1:0][63:0] sram_rdata;

  for (genvar i = 0; i < 2; i++) begin : g_sram
    sram_sp_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (port_ce && occasion[0] == 1'(i)),
      .we          (port_we),
      .addr        ({occasion[1], port_word}),
      .wdata       (port_wdata),
      .rdata       (sram_rdata[i])
    );
  end

  // Read data
  logic [2:0] read_stage;
  logic [2:0] select_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_stage <= '0;
    else
      read_stage <= {read_stage[1:0], read_valid && !beat_valid && !rmw_write};
  end

  always_ff @(posedge clk) begin
    select_stage <= {select_stage[1:0], occasion[0]};
  end

  assign read_data_valid = read_stage[2];
  assign read_data       = sram_rdata[select_stage[2]];

endmodule
