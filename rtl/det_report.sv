// ============================================================================
// det_report.sv
// Report output register and queue credits
// ============================================================================

module det_report
  import prach_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                report_valid,
  input  logic [REPORT_W-1:0] report_data,
  output logic                report_ready,

  input  logic                rep_credit,
  output logic                rep_valid,
  output logic [REPORT_W-1:0] rep_data
);

  logic       credit_q;
  logic [5:0] credits;
  logic       send;

  assign report_ready = credits != 6'd0;
  assign send         = report_valid && report_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q  <= 1'b0;
      credits   <= 6'(REPORT_CREDITS);
      rep_valid <= 1'b0;
    end
    else begin
      credit_q  <= rep_credit;
      credits   <= credits - 6'(send) + 6'(credit_q);
      rep_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      rep_data <= report_data;
  end

endmodule
