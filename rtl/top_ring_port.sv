// ============================================================================
// top_ring_port.sv
// Ring framing, forwarding and response insertion
// ============================================================================

module top_ring_port
  import prach_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,

  // Ring
  input  logic [RING_W-1:0] ring_in_data,
  input  logic              ring_in_frame,
  output logic [RING_W-1:0] ring_out_data,
  output logic              ring_out_frame,

  // Requests to the core side, {write, address, write data}
  output logic              request_valid,
  output logic [48:0]       request_data,

  // Responses from the core side, {error, read data}
  input  logic              response_valid,
  input  logic [32:0]       response_data,
  output logic              response_pop
);

  localparam int UNANSWERED    = 4;
  localparam int REFUSED_DEPTH = 4;
  localparam int FORWARD_DEPTH = 8;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic [RING_W-1:0] in_data;
  logic              in_frame;
  logic              frame_before;

  always_ff @(posedge clk) begin
    in_data      <= ring_in_data;
    in_frame     <= ring_in_frame;
    frame_before <= in_frame;
  end

  // ------------------------------------------------------------------------
  // Frame parser
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FRAME_NONE    = 2'd0,
    FRAME_FORWARD = 2'd1,
    FRAME_LOCAL   = 2'd2
  } frame_mode_t;

  frame_mode_t mode;
  logic        skip;
  logic        start;
  logic        for_node;

  // After reset the parser waits for an idle cycle, so a frame whose first
  // word was taken while the ring side was in reset is ignored to its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b1;
    end else if (!in_frame) begin
      skip <= 1'b0;
    end
  end

  assign start    = in_frame & ~frame_before & ~skip;
  assign for_node = (in_data[13:8] == RING_NODE) && (in_data[15:14] != RING_RESPONSE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= FRAME_NONE;
    end else if (!in_frame) begin
      mode <= FRAME_NONE;
    end else if (start) begin
      mode <= for_node ? FRAME_LOCAL : FRAME_FORWARD;
    end
  end

  // Words of a frame for this node
  logic [1:0]  local_type;
  logic [7:0]  local_tag;
  logic [2:0]  local_length;
  logic [15:0] local_address;
  logic [15:0] local_data_high;
  logic [15:0] local_data_low;

  always_ff @(posedge clk) begin
    if (start && for_node) begin
      local_type   <= in_data[15:14];
      local_tag    <= in_data[7:0];
      local_length <= 3'd1;
    end else if (mode == FRAME_LOCAL && in_frame) begin
      case (local_length)
        3'd1:    local_address   <= in_data;
        3'd2:    local_data_high <= in_data;
        3'd3:    local_data_low  <= in_data;
        default: ;
      endcase
      if (local_length != 3'd7) begin
        local_length <= local_length + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Request acceptance
  // ------------------------------------------------------------------------

  logic       local_end;
  logic       well_formed;
  logic       accept;
  logic       refuse;

  logic       pending_valid;
  logic [7:0] pending_tag;
  logic [2:0] pending_count;
  logic       pending_pop;
  logic [2:0] abandoned;

  logic       refused_valid;
  logic [7:0] refused_tag;
  logic [2:0] refused_count;
  logic       refused_pop;

  assign local_end   = (mode == FRAME_LOCAL) & ~in_frame;
  assign well_formed = (local_type == RING_READ  && local_length == 3'd2) ||
                       (local_type == RING_WRITE && local_length == 3'd4);

  // A request is accepted while the crossing runs and fewer than four are
  // unanswered. Every other frame for this node is answered with an
  // immediate error, or dropped when four such errors are already waiting.
  assign accept = local_end & well_formed & run & (pending_count < 3'(UNANSWERED));
  assign refuse = local_end & ~accept & (refused_count < 3'(REFUSED_DEPTH));

  assign request_valid = accept;
  assign request_data  = {local_type == RING_WRITE, local_address, local_data_high, local_data_low};

  top_ring_queue #(
    .WIDTH (8),
    .DEPTH (UNANSWERED)
  ) u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (accept),
    .push_data (local_tag),
    .pop       (pending_pop),
    .valid     (pending_valid),
    .head      (pending_tag),
    .count     (pending_count)
  );

  top_ring_queue #(
    .WIDTH (8),
    .DEPTH (REFUSED_DEPTH)
  ) u_refused (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (refuse),
    .push_data (local_tag),
    .pop       (refused_pop),
    .valid     (refused_valid),
    .head      (refused_tag),
    .count     (refused_count)
  );

  // Unanswered requests that lost their core access to a stop of the
  // crossing. They are answered first, with errors, even after a restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abandoned <= '0;
    end else if (!run) begin
      abandoned <= pending_count - {2'd0, pending_pop};
    end else if (pending_pop && abandoned != 3'd0) begin
      abandoned <= abandoned - 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Forwarding buffer
  // ------------------------------------------------------------------------

  logic              forward_push;
  logic              forward_pop;
  logic              forward_valid;
  logic              forward_first;
  logic [RING_W-1:0] forward_word;

  assign forward_push = (start & ~for_node) | (mode == FRAME_FORWARD & in_frame);

  // A response holds the stream back by at most six words (its four words,
  // the gap after it and the word that arrives as it starts), so eight
  // entries cannot overflow.

  top_ring_queue #(
    .WIDTH (RING_W + 1),
    .DEPTH (FORWARD_DEPTH)
  ) u_forward (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (forward_push),
    .push_data ({start, in_data}),
    .pop       (forward_pop),
    .valid     (forward_valid),
    .head      ({forward_first, forward_word}),
    .count     ()
  );

  // ------------------------------------------------------------------------
  // Transmitter
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SEND_IDLE     = 2'd0,
    SEND_FORWARD  = 2'd1,
    SEND_RESPONSE = 2'd2
  } send_mode_t;

  send_mode_t        send_mode;
  send_mode_t        send_mode_next;
  logic [1:0]        send_word;
  logic              send_error;
  logic [31:0]       send_read;
  logic              out_frame;
  logic [RING_W-1:0] out_data;

  logic              pending_ready;
  logic              pending_error;
  logic              start_response;
  logic [7:0]        start_tag;
  logic              start_error;
  logic [31:0]       start_read;
  logic              out_frame_next;
  logic [RING_W-1:0] out_data_next;

  assign pending_error = ~run | (abandoned != 3'd0);
  assign pending_ready = pending_valid & (pending_error | response_valid);
  assign response_pop  = pending_pop & ~pending_error;

  // Frames are forwarded first. A response starts only when the forwarding
  // buffer is empty and the line has been idle for a cycle. Immediate errors
  // go ahead of normal responses, which a steady stream of reads would
  // otherwise keep ready for ever.
  always_comb begin
    send_mode_next = send_mode;
    forward_pop    = 1'b0;
    pending_pop    = 1'b0;
    refused_pop    = 1'b0;
    start_response = 1'b0;
    start_tag      = pending_tag;
    start_error    = pending_error | response_data[32];
    start_read     = response_data[31:0];
    out_frame_next = 1'b0;
    out_data_next  = '0;

    case (send_mode)
      SEND_FORWARD: begin
        if (forward_valid && !forward_first) begin
          forward_pop    = 1'b1;
          out_frame_next = 1'b1;
          out_data_next  = forward_word;
        end else begin
          send_mode_next = SEND_IDLE;
        end
      end

      SEND_RESPONSE: begin
        out_frame_next = 1'b1;
        case (send_word)
          2'd1:    out_data_next = {15'd0, send_error};
          2'd2:    out_data_next = send_read[31:16];
          default: out_data_next = send_read[15:0];
        endcase
        if (send_word == 2'd3) begin
          send_mode_next = SEND_IDLE;
        end
      end

      default: begin
        if (!out_frame) begin
          if (forward_valid) begin
            forward_pop    = 1'b1;
            out_frame_next = 1'b1;
            out_data_next  = forward_word;
            send_mode_next = SEND_FORWARD;
          end else if (refused_valid) begin
            refused_pop    = 1'b1;
            start_response = 1'b1;
            start_tag      = refused_tag;
            start_error    = 1'b1;
          end else if (pending_ready) begin
            pending_pop    = 1'b1;
            start_response = 1'b1;
          end
        end
        if (start_response) begin
          out_frame_next = 1'b1;
          out_data_next  = {RING_RESPONSE, RING_NODE, start_tag};
          send_mode_next = SEND_RESPONSE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_mode <= SEND_IDLE;
      out_frame <= 1'b0;
    end else begin
      send_mode <= send_mode_next;
      out_frame <= out_frame_next;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_data_next;
    if (start_response) begin
      send_word  <= 2'd1;
      send_error <= start_error;
      send_read  <= start_error ? 32'd0 : start_read;
    end else if (send_mode == SEND_RESPONSE) begin
      send_word <= send_word + 2'd1;
    end
  end

  assign ring_out_data  = out_data;
  assign ring_out_frame = out_frame;

endmodule
