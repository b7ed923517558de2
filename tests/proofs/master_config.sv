// ============================================================================
// master_config.sv
// Configuration master with its bus rules
// ============================================================================

// Fields of the configuration bus other than valid are free while valid is
// low, so they are compared only with valid high. OBSERVE_IDLE compares
// them in every cycle.
module proof_master_idle_fields
  import prach_pkg::*;
#(
  parameter bit OBSERVE_IDLE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  input  logic                 request_valid,
  input  logic [48:0]          request_data,
  output logic                 request_pop,
  output logic                 response_valid,
  output logic [32:0]          response_data,
  output logic [CFG_BUS_W-1:0] cfg_observed,
  input  logic [RSP_BUS_W-1:0] rsp_data,
  input  logic [5:0]           queue_count
);

  logic [CFG_BUS_W-1:0] cfg_data;

  top_ring_master u_master (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_pop    (request_pop),
    .response_valid (response_valid),
    .response_data  (response_data),
    .cfg_data       (cfg_data),
    .rsp_data       (rsp_data),
    .queue_count    (queue_count)
  );

  assign cfg_observed = (cfg_data[CFG_BUS_W-1] || OBSERVE_IDLE) ? cfg_data : '0;

endmodule

// Every valid configuration beat gets a response beat with its tag within
// ANSWER_CYCLES cycles. Outputs read zero from the first cycle in which a
// beat has waited longer, since the trace is then outside the rule. With
// ENFORCE low the rule is not applied.
module proof_master_answers
  import prach_pkg::*;
#(
  parameter int ANSWER_CYCLES = 8,
  parameter bit ENFORCE       = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  input  logic                 request_valid,
  input  logic [48:0]          request_data,
  output logic                 request_pop,
  output logic                 response_valid,
  output logic [32:0]          response_data,
  output logic [CFG_BUS_W-1:0] cfg_data,
  input  logic [RSP_BUS_W-1:0] rsp_data,
  input  logic [5:0]           queue_count
);

  logic                 request_pop_raw;
  logic                 valid;
  logic [32:0]          data;
  logic [CFG_BUS_W-1:0] cfg;

  top_ring_master u_master (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_pop    (request_pop_raw),
    .response_valid (valid),
    .response_data  (data),
    .cfg_data       (cfg),
    .rsp_data       (rsp_data),
    .queue_count    (queue_count)
  );

  // Answer monitor
  logic       waiting;
  logic [5:0] expected_tag;
  logic [4:0] waited;
  logic       answered;
  logic       late;
  logic       broken;

  assign answered = rsp_data[39] && rsp_data[37:32] == expected_tag;
  assign late     = waiting && !answered && waited >= 5'(ANSWER_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waited  <= '0;
    end else if (cfg[CFG_BUS_W-1]) begin
      waiting      <= 1'b1;
      waited       <= '0;
      expected_tag <= cfg[5:0];
    end else if (waiting) begin
      waiting <= !answered;
      waited  <= waited + 5'(!answered);
    end
  end

  // No reset: a broken rule stays broken
  always_ff @(posedge clk) begin
    if (late)
      broken <= 1'b1;
  end

  logic legal;

  assign legal          = !ENFORCE || (!broken && !late);
  assign request_pop    = legal ? request_pop_raw : 1'b0;
  assign response_valid = legal ? valid : 1'b0;
  assign response_data  = legal ? data : '0;
  assign cfg_data       = legal ? cfg : '0;

endmodule
