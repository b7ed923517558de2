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
// ANSWER_CYCLES cycles. The partition model passes rsp_data through and, if
// a beat has waited ANSWER_CYCLES cycles without its answer, replaces the
// input in that cycle by a response with the awaited tag. Every legal
// response sequence therefore reaches the master unchanged, and no other.
// With ENFORCE low rsp_data reaches it unshaped.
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

  logic [RSP_BUS_W-1:0] rsp_shaped;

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
    .rsp_data       (rsp_shaped),
    .queue_count    (queue_count)
  );

  // Partition model
  logic       waiting;
  logic [5:0] expected_tag;
  logic [4:0] waited;
  logic       overdue;
  logic       answered;

  assign overdue    = ENFORCE && waiting && waited >= 5'(ANSWER_CYCLES);
  assign rsp_shaped = overdue ? {1'b1, rsp_data[38], expected_tag, rsp_data[31:0]} : rsp_data;
  assign answered   = rsp_shaped[39] && rsp_shaped[37:32] == expected_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waited  <= '0;
    end else if (cfg_data[CFG_BUS_W-1]) begin
      waiting      <= 1'b1;
      waited       <= '0;
      expected_tag <= cfg_data[5:0];
    end else if (waiting) begin
      waiting <= !answered;
      waited  <= waited + 5'(!answered);
    end
  end

endmodule
