// ============================================================================
// slice_ingress.sv
// Stream intake, tag check and lane FIFOs
// ============================================================================

module slice_ingress
  import prach_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Stream port
  input  logic                          smp_valid,
  output logic                          smp_ready,
  input  logic [63:0]                   smp_data,
  input  logic [TAG_W-1:0]              smp_tag,

  // Lanes
  output logic [LANES-1:0]              beat_valid,
  input  logic [LANES-1:0]              beat_ready,
  output logic [LANES-1:0][63:0]        beat_data,
  output logic [LANES-1:0]              beat_first,
  output logic [LANES-1:0][7:0]         beat_root,

  // Transform descriptors
  output logic [LANES-1:0]              desc_valid,
  output logic [1:0]                    desc_occasion,
  output logic [2:0]                    desc_beam,
  output logic                          desc_first_rep,
  output logic                          desc_last_rep,
  output logic [3:0]                    desc_slot,
  output logic                          desc_error,

  // Slice registers
  output logic                          mark_valid,
  output logic [3:0]                    mark_slot,
  input  logic [OCCASIONS-1:0][7:0]     active_root,
  input  logic [2:0]                    active_occ_count,
  input  logic [3:0]                    active_rep_count,
  output logic [5:0]                    status_set,

  // Command bus and done beats
  input  logic [CMD_BUS_W-1:0]          cmd_data,
  input  logic [OCCASIONS-1:0]          done_sent,
  output logic [OCCASIONS-1:0]          late_error
);

  localparam int EDGE_DEPTH   = 4;
  localparam int LANE_DEPTH   = 16;

  localparam logic [1:0] ITEM_ACCEPT    = 2'd0;
  localparam logic [1:0] ITEM_DROP      = 2'd1;
  localparam logic [1:0] ITEM_TAG_ERROR = 2'd2;
  localparam logic [1:0] ITEM_MARK      = 2'd3;

  localparam logic [1:0] OCC_FREE       = 2'd0;
  localparam logic [1:0] OCC_FEED       = 2'd1;
  localparam logic [1:0] OCC_DRAIN      = 2'd2;
  localparam logic [1:0] OCC_DONE       = 2'd3;

  localparam int STATUS_TAG_ERROR     = 0;
  localparam int STATUS_MISSING_PAIRS = 1;
  localparam int STATUS_REPEATED      = 2;
  localparam int STATUS_MISSING_BLOCK = 3;
  localparam int STATUS_ABANDONED     = 4;

  typedef struct packed {
    logic [3:0] rep;
    logic [1:0] occasion;
    logic [2:0] beam;
    logic [6:0] pair;
  } position_t;

  typedef struct packed {
    logic             is_mark;
    logic             pair_error;
    logic [TAG_W-1:0] tag;
    logic [63:0]      data;
  } edge_beat_t;

  typedef struct packed {
    logic [1:0]  kind;
    position_t   position;
    logic        gap_pairs;
    logic        gap_block;
    logic [63:0] data;
  } item_t;

  function automatic position_t step_position(input position_t  at,
                                              input logic [2:0] occasion_count);
    position_t following;
    following = at;
    if (at.pair != 7'(PAIRS - 1)) begin
      following.pair = at.pair + 7'd1;
    end else begin
      following.pair = '0;
      if (at.beam != 3'(BEAMS - 1)) begin
        following.beam = at.beam + 3'd1;
      end else begin
        following.beam = '0;
        if ({1'b0, at.occasion} + 3'd1 != occasion_count) begin
          following.occasion = at.occasion + 2'd1;
        end else begin
          following.occasion = '0;
          following.rep      = at.rep + 4'd1;
        end
      end
    end
    return following;
  endfunction

  function automatic logic is_slot_end(input position_t  at,
                                       input logic [2:0] occasion_count,
                                       input logic [3:0] rep_count);
    return (at.pair == 7'(PAIRS - 1))
        && (at.beam == 3'(BEAMS - 1))
        && ({1'b0, at.occasion} + 3'd1 == occasion_count)
        && (at.rep + 4'd1 == rep_count);
  endfunction

  // --------------------------------------------------------------------------
  // Input register and edge buffer
  // --------------------------------------------------------------------------

  logic             in_valid_q;
  logic             in_ready_q;
  logic [63:0]      in_data_q;
  logic [TAG_W-1:0] in_tag_q;
  logic             ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= smp_valid;
      in_ready_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= smp_data;
    in_tag_q  <= smp_tag;
  end

  logic                        edge_push;
  logic                        edge_pop;
  edge_beat_t                  edge_in;
  edge_beat_t                  edge_head;
  logic                        edge_empty;
  logic                        edge_full;
  logic [$clog2(EDGE_DEPTH):0] edge_count;

  assign edge_push          = in_valid_q && in_ready_q;
  assign edge_in.is_mark    = (in_tag_q[6:0] >= 7'(MARK_BASE));
  assign edge_in.pair_error = (in_tag_q[6:0] >= 7'(PAIRS)) && (in_tag_q[6:0] < 7'(MARK_BASE));
  assign edge_in.tag        = in_tag_q;
  assign edge_in.data       = in_data_q;

  slice_lane_fifo #(
    .WIDTH ($bits(edge_beat_t)),
    .DEPTH (EDGE_DEPTH)
  ) u_edge_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (edge_push),
    .push_data (edge_in),
    .pop       (edge_pop),
    .head_data (edge_head),
    .empty     (edge_empty),
    .full      (edge_full),
    .count     (edge_count)
  );

  // Ready is a register, so two beats can still arrive after it falls: the
  // one accepted in this cycle and the one a raised ready would admit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ({1'b0, edge_count} + {2'b00, edge_push} + {2'b00, ready_q})
              <= 4'(EDGE_DEPTH - 1);
    end
  end

  assign smp_ready = ready_q;

  // --------------------------------------------------------------------------
  // Classification against the expected position
  // --------------------------------------------------------------------------

  position_t   expected_q;
  logic        slot_end_q;
  logic        hunt_q;
  logic        mark_taken_q;

  logic        item_push;
  logic        item_pop;
  item_t       item_in;
  item_t       item;
  logic        item_empty;
  logic        item_full;

  // Classified beat and its comparisons with the expected position
  logic        head_valid_q;
  edge_beat_t  head_q;
  logic        head_behind_q;
  logic        head_same_q;
  logic        head_later_q;
  logic        head_pair_differs_q;
  logic        head_pair_nonzero_q;
  logic        head_follows_q;
  logic        head_origin_q;
  logic        expected_pair_zero_q;

  logic [1:0]  head_occasion;
  logic [2:0]  head_beam;
  logic [6:0]  head_pair;
  position_t   head_position;
  logic        occasion_error;
  logic        behind;
  logic        same_transform;
  logic        later_transform;
  logic        pair_differs;
  logic        pair_nonzero;
  logic        expected_pair_zero;

  assign head_occasion = head_q.tag[8:7];
  assign head_beam     = head_q.tag[11:9];
  assign head_pair     = head_q.is_mark ? 7'd0 : head_q.tag[6:0];

  assign head_position.rep      = expected_q.rep;
  assign head_position.occasion = head_occasion;
  assign head_position.beam     = head_beam;
  assign head_position.pair     = head_pair;

  assign occasion_error = ({1'b0, head_occasion} >= active_occ_count);

  // After its mark the beat is classified again as pair 0 against the start
  // of the new slot, whose comparisons depend on the tag alone.
  assign behind             = mark_taken_q ? 1'b0           : head_behind_q;
  assign same_transform     = mark_taken_q ? head_origin_q  : head_same_q;
  assign later_transform    = mark_taken_q ? !head_origin_q : head_later_q;
  assign pair_differs       = mark_taken_q ? 1'b0           : head_pair_differs_q;
  assign pair_nonzero       = mark_taken_q ? 1'b0           : head_pair_nonzero_q;
  assign expected_pair_zero = mark_taken_q ? 1'b1           : expected_pair_zero_q;

  position_t expected_next;
  logic      slot_end_next;
  logic      hunt_next;
  logic      mark_taken_next;
  logic      head_done;

  always_comb begin
    head_done       = 1'b0;
    item_push       = 1'b0;
    item_in         = '0;
    item_in.data    = head_q.data;
    mark_valid      = 1'b0;
    expected_next   = expected_q;
    slot_end_next   = slot_end_q;
    hunt_next       = hunt_q;
    mark_taken_next = mark_taken_q;

    if (head_valid_q) begin
      if (head_q.is_mark && !mark_taken_q) begin
        // The mark waits for an empty item queue, so that every earlier
        // transform is written with the configuration it started under.
        if (item_empty) begin
          item_push             = 1'b1;
          item_in.kind          = ITEM_MARK;
          item_in.position.pair = {3'b000, head_q.tag[3:0]};
          mark_valid            = 1'b1;
          expected_next         = '0;
          slot_end_next         = 1'b0;
          hunt_next             = 1'b0;
          mark_taken_next       = 1'b1;
        end
      end else if (hunt_q) begin
        head_done = 1'b1;
      end else if (!item_full) begin
        head_done        = 1'b1;
        item_push        = 1'b1;
        mark_taken_next  = 1'b0;
        item_in.position = head_position;
        if (head_q.pair_error || occasion_error) begin
          item_in.kind = ITEM_TAG_ERROR;
          hunt_next    = 1'b1;
        end else if (slot_end_q || behind) begin
          item_in.kind = ITEM_DROP;
        end else begin
          item_in.kind      = ITEM_ACCEPT;
          item_in.gap_pairs = (same_transform && pair_differs)
                           || (later_transform && (!expected_pair_zero || pair_nonzero));
          item_in.gap_block = later_transform && (expected_pair_zero || !head_follows_q);
          expected_next     = step_position(head_position, active_occ_count);
          slot_end_next     = is_slot_end(head_position, active_occ_count, active_rep_count);
        end
      end
    end
  end

  assign mark_slot = head_q.tag[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_q   <= '0;
      slot_end_q   <= 1'b0;
      hunt_q       <= 1'b1;
      mark_taken_q <= 1'b0;
    end else begin
      expected_q   <= expected_next;
      slot_end_q   <= slot_end_next;
      hunt_q       <= hunt_next;
      mark_taken_q <= mark_taken_next;
    end
  end

  // --------------------------------------------------------------------------
  // Comparisons registered with the beat
  // --------------------------------------------------------------------------

  logic       head_load;
  logic [1:0] next_occasion;
  logic [2:0] next_beam;
  logic [6:0] next_pair;

  assign head_load     = !edge_empty && (!head_valid_q || head_done);
  assign edge_pop      = head_load;
  assign next_occasion = edge_head.tag[8:7];
  assign next_beam     = edge_head.tag[11:9];
  assign next_pair     = edge_head.tag[6:0];

  // The beat behind is compared with the position that the classified beat
  // leaves, so the comparison is off the loop through expected_q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (!head_valid_q || head_done) begin
      head_valid_q <= !edge_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q               <= edge_head;
      head_behind_q        <= {next_occasion, next_beam, next_pair}
                            < {expected_next.occasion, expected_next.beam, expected_next.pair};
      head_same_q          <= ({next_occasion, next_beam}
                            == {expected_next.occasion, expected_next.beam});
      head_later_q         <= ({next_occasion, next_beam}
                            >  {expected_next.occasion, expected_next.beam});
      head_follows_q       <= ({next_occasion, next_beam}
                            == {expected_next.occasion, expected_next.beam} + 5'd1);
      head_pair_differs_q  <= (next_pair != expected_next.pair);
      head_pair_nonzero_q  <= (next_pair != '0);
      head_origin_q        <= ({next_occasion, next_beam} == '0);
      expected_pair_zero_q <= (expected_next.pair == '0);
    end
  end

  slice_lane_fifo #(
    .WIDTH ($bits(item_t)),
    .DEPTH (2)
  ) u_item_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (item_push),
    .push_data (item_in),
    .pop       (item_pop),
    .head_data (item),
    .empty     (item_empty),
    .full      (item_full),
    .count     ()
  );

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  position_t               write_q;
  logic                    slot_open_q;
  logic [3:0]              slot_q;
  logic                    slot_error_q;
  logic [OCCASIONS-1:0][1:0] occ_state_q;
  logic [OCCASIONS-1:0][3:0] occ_slot_q;

  logic [LANES-1:0]        lane_full;
  logic [LANES-1:0]        lane_select;
  logic                    selected_full;
  logic                    transform_start;
  logic                    last_transform;
  logic                    held;
  logic                    at_target;
  logic                    push_beat;
  logic                    push_real;
  logic                    item_gap;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] = ((int'(write_q.beam) % LANES) == lane);
    end
  end

  assign selected_full   = |(lane_full & lane_select);
  assign transform_start = (write_q.pair == '0);
  assign last_transform  = (write_q.beam == 3'(BEAMS - 1)) && (write_q.rep + 4'd1 == active_rep_count);
  assign held            = transform_start && occ_state_q[write_q.occasion][1];
  assign at_target       = (write_q == item.position);
  assign item_gap        = item.gap_pairs || item.gap_block;

  logic                    abandon;
  logic [5:0]              status_next;

  always_comb begin
    push_beat        = 1'b0;
    push_real        = 1'b0;
    item_pop         = 1'b0;
    abandon          = 1'b0;
    status_next      = '0;

    if (!item_empty) begin
      case (item.kind)
        ITEM_ACCEPT: begin
          if (!selected_full && !held) begin
            push_beat = 1'b1;
            push_real = at_target;
            item_pop  = at_target;
            if (at_target) begin
              status_next[STATUS_MISSING_PAIRS] = item.gap_pairs;
              status_next[STATUS_MISSING_BLOCK] = item.gap_block;
            end
          end
        end
        ITEM_DROP: begin
          item_pop                      = 1'b1;
          status_next[STATUS_REPEATED]  = 1'b1;
        end
        default: begin
          if ((item.kind == ITEM_MARK) && slot_open_q) begin
            abandon                       = 1'b1;
            status_next[STATUS_ABANDONED] = 1'b1;
          end else if (!transform_start) begin
            push_beat = !selected_full;
          end else begin
            item_pop                      = 1'b1;
            status_next[STATUS_TAG_ERROR] = (item.kind == ITEM_TAG_ERROR);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q      <= '0;
      slot_open_q  <= 1'b0;
      slot_q       <= '0;
      slot_error_q <= 1'b0;
    end else begin
      if (push_beat) begin
        write_q <= step_position(write_q, active_occ_count);
        if (is_slot_end(write_q, active_occ_count, active_rep_count)) begin
          slot_open_q <= 1'b0;
        end
      end
      if (abandon) begin
        slot_open_q <= 1'b0;
      end
      if (item_pop && (item.kind == ITEM_MARK)) begin
        write_q      <= '0;
        slot_open_q  <= 1'b1;
        slot_q       <= item.position.pair[3:0];
        slot_error_q <= 1'b0;
      end else if (|status_next) begin
        slot_error_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Errors inside an occasion's last transform
  // --------------------------------------------------------------------------

  // The descriptor carries the slot's errors up to the first beat of the last
  // transform. Errors after it, and the zeros that complete the transform,
  // are kept per occasion until that occasion's next last transform starts,
  // which the release hold puts after its done beat.
  logic                    last_open_q;
  logic                    zero_fill;
  logic [OCCASIONS-1:0]    late_error_q;

  assign zero_fill = push_beat && !push_real;

  // Open from the first beat to the last pair, held in a register because a
  // mark that cuts the transform can commit a new repetition count before
  // the zeros are written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_open_q <= 1'b0;
    end else if (push_beat && transform_start) begin
      last_open_q <= last_transform;
    end else if (push_beat && (write_q.pair == 7'(PAIRS - 1))) begin
      last_open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_error_q <= '0;
    end else if (push_beat && transform_start && last_transform) begin
      late_error_q[write_q.occasion] <= 1'b0;
    end else if (last_open_q && ((|status_next) || zero_fill)) begin
      late_error_q[write_q.occasion] <= 1'b1;
    end
  end

  assign late_error = late_error_q;

  // --------------------------------------------------------------------------
  // Lane FIFOs
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_push;
    logic        lane_empty;
    logic [64:0] lane_head;
    logic [7:0]  root_q;

    assign lane_push = push_beat && lane_select[lane];

    slice_lane_fifo #(
      .WIDTH (65),
      .DEPTH (LANE_DEPTH)
    ) u_lane_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (lane_push),
      .push_data ({transform_start, push_real ? item.data : 64'd0}),
      .pop       (beat_valid[lane] && beat_ready[lane]),
      .head_data (lane_head),
      .empty     (lane_empty),
      .full      (lane_full[lane]),
      .count     ()
    );

    // A lane FIFO is shorter than a transform, so it never holds two first
    // beats and one root register per lane is enough.
    always_ff @(posedge clk) begin
      if (lane_push && transform_start) begin
        root_q <= active_root[write_q.occasion];
      end
    end

    assign beat_valid[lane] = !lane_empty;
    assign beat_first[lane] = lane_head[64];
    assign beat_data[lane]  = lane_head[63:0];
    assign beat_root[lane]  = root_q;
  end

  // --------------------------------------------------------------------------
  // Descriptors and status pulses
  // --------------------------------------------------------------------------

  logic [LANES-1:0] desc_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= '0;
      status_set   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        desc_valid_q[lane] <= push_beat && transform_start && lane_select[lane];
      end
      status_set <= status_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_beat && transform_start) begin
      desc_occasion  <= write_q.occasion;
      desc_beam      <= write_q.beam;
      desc_first_rep <= (write_q.rep == '0);
      desc_last_rep  <= (write_q.rep + 4'd1 == active_rep_count);
      desc_slot      <= slot_q;
      desc_error     <= slot_error_q || item_gap;
    end
  end

  assign desc_valid = desc_valid_q;

  // --------------------------------------------------------------------------
  // Occupancy per occasion
  // --------------------------------------------------------------------------

  logic       release_valid;
  logic [1:0] release_occasion;
  logic [3:0] release_slot;

  assign release_valid    = (cmd_data[31:29] == CMD_RELEASE);
  assign release_occasion = cmd_data[28:27];
  assign release_slot     = cmd_data[3:0];

  // FEED holds an occasion whose transforms are still arriving, and an abandon
  // frees only those. DRAIN waits for done_sent, which is certain to come once
  // the descriptor of beam 7 of the last repetition has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_state_q <= '0;
      occ_slot_q  <= '0;
    end else begin
      for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
        case (occ_state_q[occasion])
          OCC_FEED: begin
            if (abandon) begin
              occ_state_q[occasion] <= OCC_FREE;
            end
          end
          OCC_DRAIN: begin
            if (done_sent[occasion]) begin
              occ_state_q[occasion] <= OCC_DONE;
            end
          end
          OCC_DONE: begin
            if (release_valid
                && (release_occasion == 2'(occasion))
                && (release_slot == occ_slot_q[occasion])) begin
              occ_state_q[occasion] <= OCC_FREE;
            end
          end
          default: begin
          end
        endcase
        if (push_beat && transform_start && (write_q.occasion == 2'(occasion))) begin
          occ_state_q[occasion] <= last_transform ? OCC_DRAIN : OCC_FEED;
          occ_slot_q[occasion]  <= slot_q;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      edge_never_overflows : assert (!(edge_push && edge_full));
      start_only_when_free : assert (!(push_beat && transform_start
                                        && occ_state_q[write_q.occasion][1]));
    end
  end

endmodule
