// ============================================================================
// top_ring_hub.sv
// Register ring hub between ring_clk and clk
// ============================================================================

module top_ring_hub
  import prach_pkg::*;
(
  // Core side
  input  logic                 clk,
  input  logic                 rst_n,

  // Ring side
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  input  logic [RING_W-1:0]    ring_in_data,
  input  logic                 ring_in_frame,
  output logic [RING_W-1:0]    ring_out_data,
  output logic                 ring_out_frame,

  // Partitions, responses of slices 0 to 3 and the detector
  output logic [CFG_BUS_W-1:0] cfg_data,
  input  logic [RSP_BUS_W-1:0] rsp_data [5],

  input  logic [5:0]           queue_count
);

  logic        ring_run;
  logic        ring_clear;
  logic        ring_request;
  logic        ring_engaged;
  logic        ring_cleared;
  logic        core_run;
  logic        core_clear;
  logic        core_request;
  logic        core_engaged;
  logic        core_cleared;

  logic        request_push;
  logic [48:0] request_push_data;
  logic        request_valid;
  logic [48:0] request_data;
  logic        request_pop;
  logic        request_write_cleared;
  logic        request_read_cleared;

  logic        response_push;
  logic [32:0] response_push_data;
  logic        response_valid;
  logic [32:0] response_data;
  logic        response_pop;
  logic        response_write_cleared;
  logic        response_read_cleared;

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------

  top_ring_port u_port (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .run            (ring_run),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .request_valid  (request_push),
    .request_data   (request_push_data),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_pop   (response_pop)
  );

  assign ring_cleared = request_write_cleared & response_read_cleared;

  top_ring_link u_ring_link (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .peer_request (core_request),
    .peer_engaged (core_engaged),
    .request      (ring_request),
    .engaged      (ring_engaged),
    .cleared      (ring_cleared),
    .run          (ring_run),
    .clear        (ring_clear)
  );

  // ------------------------------------------------------------------------
  // Crossing FIFOs
  // ------------------------------------------------------------------------

  top_ring_fifo #(
    .WIDTH (49)
  ) u_request_fifo (
    .write_clk     (ring_clk),
    .write_run     (ring_run),
    .write_clear   (ring_clear),
    .write_valid   (request_push),
    .write_data    (request_push_data),
    .write_cleared (request_write_cleared),
    .read_clk      (clk),
    .read_run      (core_run),
    .read_clear    (core_clear),
    .read_pop      (request_pop),
    .read_valid    (request_valid),
    .read_data     (request_data),
    .read_cleared  (request_read_cleared)
  );

  top_ring_fifo #(
    .WIDTH (33)
  ) u_response_fifo (
    .write_clk     (clk),
    .write_run     (core_run),
    .write_clear   (core_clear),
    .write_valid   (response_push),
    .write_data    (response_push_data),
    .write_cleared (response_write_cleared),
    .read_clk      (ring_clk),
    .read_run      (ring_run),
    .read_clear    (ring_clear),
    .read_pop      (response_pop),
    .read_valid    (response_valid),
    .read_data     (response_data),
    .read_cleared  (response_read_cleared)
  );

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  assign core_cleared = request_read_cleared & response_write_cleared;

  top_ring_link u_core_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .peer_request (ring_request),
    .peer_engaged (ring_engaged),
    .request      (core_request),
    .engaged      (core_engaged),
    .cleared      (core_cleared),
    .run          (core_run),
    .clear        (core_clear)
  );

  // Idle response buses are masked before they are combined, so only the
  // answering partition contributes.
  logic [RSP_BUS_W-1:0] rsp_combined;

  always_comb begin
    rsp_combined = '0;
    for (int source = 0; source < 5; source++) begin
      rsp_combined = rsp_combined | (rsp_data[source] & {RSP_BUS_W{rsp_data[source][RSP_BUS_W-1]}});
    end
  end

  top_ring_master u_master (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (core_run),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_pop    (request_pop),
    .response_valid (response_push),
    .response_data  (response_push_data),
    .cfg_data       (cfg_data),
    .rsp_data       (rsp_combined),
    .queue_count    (queue_count)
  );

endmodule
