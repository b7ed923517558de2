// ============================================================================
// top_ring_link.sv
// Stop-and-clear handshake of one crossing side
// ============================================================================

module top_ring_link (
  input  logic clk,
  input  logic rst_n,

  // From the other side, unsynchronized
  input  logic peer_request,
  input  logic peer_engaged,

  // To the other side
  output logic request,
  output logic engaged,

  // Own FIFO pointers
  input  logic cleared,
  output logic run,
  output logic clear
);

  typedef enum logic [1:0] {
    LINK_STOP  = 2'd0,
    LINK_CLEAR = 2'd1,
    LINK_RUN   = 2'd2
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic        peer_request_synced;
  logic        peer_engaged_synced;

  cell_sync2 #(.WIDTH(2)) u_peer_sync (
    .clk (clk),
    .d   ({peer_request, peer_engaged}),
    .q   ({peer_request_synced, peer_engaged_synced})
  );

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // A side stops when its own reset is asserted or the other side withdraws
  // its request. It clears its pointers once the other side is neither
  // running nor able to start, and asks to run again when they are zero.
  always_comb begin
    state_next = state;
    case (state)
      LINK_RUN: begin
        if (!peer_request_synced) begin
          state_next = LINK_STOP;
        end
      end
      LINK_STOP: begin
        if (!peer_engaged_synced) begin
          state_next = LINK_CLEAR;
        end
      end
      LINK_CLEAR: begin
        if (request && peer_request_synced) begin
          state_next = LINK_RUN;
        end
      end
      default: begin
        state_next = LINK_STOP;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= LINK_STOP;
      request <= 1'b0;
    end else begin
      state   <= state_next;
      request <= (state_next == LINK_RUN) ||
                 (state == LINK_CLEAR && state_next == LINK_CLEAR && cleared);
    end
  end

  // ------------------------------------------------------------------------
  // Engaged flag
  // ------------------------------------------------------------------------

  // Taken from the registered state, so it falls at least one cycle after the
  // request. A side that sees this one disengaged therefore also sees its
  // request withdrawn, and cannot start running on a stale request.
  always_ff @(posedge clk) begin
    engaged <= (state == LINK_RUN) || peer_request_synced;
  end

  assign run   = (state == LINK_RUN);
  assign clear = (state == LINK_CLEAR);

endmodule
