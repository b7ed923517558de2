// ============================================================================
// slice_regs.sv
// Slice configuration registers, commit and table access
// ============================================================================

module slice_regs
  import prach_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    slice_id,

  // Configuration and response buses
  input  logic [CFG_BUS_W-1:0]          cfg_data,
  output logic [RSP_BUS_W-1:0]          rsp_data,

  // Ingress
  input  logic                          mark_valid,
  input  logic [3:0]                    mark_slot,
  input  logic [5:0]                    status_set,
  output logic [OCCASIONS-1:0][7:0]     active_root,
  output logic [2:0]                    active_occ_count,
  output logic [3:0]                    active_rep_count,

  // Exponential tables
  input  logic [LANES-1:0]              lane_idle,
  output logic                          table_write,
  output logic                          table_read,
  output logic [7:0]                    table_addr,
  output logic [31:0]                   table_wdata,
  input  logic [31:0]                   table_rdata,
  input  logic                          table_rdata_valid
);

  localparam int REG_ROOT0        = 'h000;
  localparam int REG_OCC_COUNT    = 'h004;
  localparam int REG_REP_COUNT    = 'h005;
  localparam int REG_COMMIT       = 'h006;
  localparam int REG_ACTIVE       = 'h007;
  localparam int REG_STATUS       = 'h008;
  localparam int REG_ACTIVE_COUNT = 'h009;
  localparam int REG_TABLE_ADDR   = 'h00A;
  localparam int REG_TABLE_DATA   = 'h00B;
  localparam int REG_LANE_IDLE    = 'h00C;
  localparam int REGISTERS        = 13;

  localparam logic [7:0] ROOT_MAX        = 8'd138;
  localparam logic [2:0] RESET_OCC_COUNT = 3'd4;
  localparam logic [3:0] RESET_REP_COUNT = 4'd1;
  localparam logic [7:0] RESET_ROOT      = 8'd1;

  // The table read leaves three cycles after the request enters the slice and
  // gets four cycles for its data (the wrapper's three and one register in
  // the lane). A later answer is an error, which keeps every response within
  // eight cycles.
  localparam logic [2:0] TABLE_WAIT_LAST = 3'd3;

  // --------------------------------------------------------------------------
  // Input register and decode
  // --------------------------------------------------------------------------

  logic                  cfg_valid_q;
  logic [CFG_BUS_W-2:0]  cfg_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_data[CFG_BUS_W-1];
    end
  end

  always_ff @(posedge clk) begin
    cfg_q <= cfg_data[CFG_BUS_W-2:0];
  end

  logic                  cfg_write;
  logic [3:0]            cfg_target;
  logic [11:0]           cfg_offset;
  logic [31:0]           cfg_wdata;
  logic [5:0]            cfg_tag;
  logic                  own_target;
  logic                  broadcast;
  logic [REGISTERS-1:0]  cfg_select;
  logic                  read_only;
  logic                  out_of_range;

  assign cfg_write  = cfg_q[54];
  assign cfg_target = cfg_q[53:50];
  assign cfg_offset = cfg_q[49:38];
  assign cfg_wdata  = cfg_q[37:6];
  assign cfg_tag    = cfg_q[5:0];

  assign own_target = (cfg_target == {2'b00, slice_id});
  assign broadcast  = (cfg_target == TARGET_ALL_SLICES);

  always_comb begin
    for (int index = 0; index < REGISTERS; index++) begin
      cfg_select[index] = (cfg_offset == 12'(index));
    end
  end

  assign read_only = cfg_select[REG_ACTIVE]
                  || cfg_select[REG_ACTIVE_COUNT]
                  || cfg_select[REG_LANE_IDLE];

  assign out_of_range = ((|cfg_select[REG_ROOT0 +: OCCASIONS])
                         && ((cfg_wdata[7:0] == '0) || (cfg_wdata[7:0] > ROOT_MAX)))
                     || (cfg_select[REG_OCC_COUNT]
                         && ((cfg_wdata[2:0] == '0) || (cfg_wdata[2:0] > 3'(OCCASIONS))))
                     || (cfg_select[REG_REP_COUNT]
                         && ((cfg_wdata[3:0] == '0) || (cfg_wdata[3:0] > 4'(MAX_REPS))));

  logic                  decode_answer_q;
  logic                  decode_execute_q;
  logic                  decode_write_q;
  logic                  decode_error_q;
  logic [REGISTERS-1:0]  decode_select_q;
  logic [31:0]           decode_wdata_q;
  logic [5:0]            decode_tag_q;

  // Every slice executes a broadcast write, and slice 0 alone answers it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_answer_q  <= 1'b0;
      decode_execute_q <= 1'b0;
    end else begin
      decode_answer_q  <= cfg_valid_q && (own_target || (broadcast && (slice_id == 2'd0)));
      decode_execute_q <= cfg_valid_q && (own_target || (broadcast && cfg_write));
    end
  end

  always_ff @(posedge clk) begin
    decode_write_q  <= cfg_write;
    decode_error_q  <= (broadcast && !cfg_write)
                    || !(|cfg_select)
                    || (cfg_write && (read_only || out_of_range));
    decode_select_q <= cfg_select;
    decode_wdata_q  <= cfg_wdata;
    decode_tag_q    <= cfg_tag;
  end

  // --------------------------------------------------------------------------
  // Register table
  // --------------------------------------------------------------------------

  logic                  accept_write;
  logic                  accept_read;
  logic                  lanes_idle;
  logic                  table_refused;
  logic                  table_wait_q;
  logic [2:0]            table_wait_count_q;
  logic [5:0]            table_wait_tag_q;
  logic                  table_read_done;
  logic                  table_read_late;

  logic [OCCASIONS-1:0][7:0] shadow_root_q;
  logic [2:0]            shadow_occ_count_q;
  logic [3:0]            shadow_rep_count_q;
  logic                  commit_armed_q;
  logic [3:0]            commit_slot_q;
  logic [5:0]            status_q;
  logic [3:0]            mark_slot_q;
  logic [7:0]            table_addr_q;
  logic                  commit_now;

  assign lanes_idle      = &lane_idle;
  assign accept_write    = decode_execute_q && decode_write_q && !decode_error_q;
  assign accept_read     = decode_execute_q && !decode_write_q && !decode_error_q;
  assign table_refused   = accept_write && decode_select_q[REG_TABLE_DATA] && !lanes_idle;
  assign table_read_done = table_wait_q && table_rdata_valid;
  assign table_read_late = table_wait_q && !table_rdata_valid
                        && (table_wait_count_q == TABLE_WAIT_LAST);
  assign commit_now      = mark_valid && commit_armed_q && (mark_slot == commit_slot_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
        shadow_root_q[occasion] <= RESET_ROOT;
        active_root[occasion]   <= RESET_ROOT;
      end
      shadow_occ_count_q <= RESET_OCC_COUNT;
      shadow_rep_count_q <= RESET_REP_COUNT;
      active_occ_count   <= RESET_OCC_COUNT;
      active_rep_count   <= RESET_REP_COUNT;
      commit_armed_q     <= 1'b0;
      commit_slot_q      <= '0;
      status_q           <= '0;
      mark_slot_q        <= '0;
      table_addr_q       <= '0;
    end else begin

      // Shadow writes
      for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
        if (accept_write && decode_select_q[REG_ROOT0 + occasion]) begin
          shadow_root_q[occasion] <= decode_wdata_q[7:0];
        end
      end
      if (accept_write && decode_select_q[REG_OCC_COUNT]) begin
        shadow_occ_count_q <= decode_wdata_q[2:0];
      end
      if (accept_write && decode_select_q[REG_REP_COUNT]) begin
        shadow_rep_count_q <= decode_wdata_q[3:0];
      end

      // Commit at the named mark
      if (commit_now) begin
        active_root      <= shadow_root_q;
        active_occ_count <= shadow_occ_count_q;
        active_rep_count <= shadow_rep_count_q;
        commit_armed_q   <= 1'b0;
      end
      if (accept_write && decode_select_q[REG_COMMIT]) begin
        commit_armed_q <= 1'b1;
        commit_slot_q  <= decode_wdata_q[3:0];
      end
      if (mark_valid) begin
        mark_slot_q <= mark_slot;
      end

      // Sticky status, set wins over clear
      status_q <= (status_q & ~((accept_write && decode_select_q[REG_STATUS])
                                ? decode_wdata_q[5:0] : 6'd0))
                | status_set
                | {table_refused, 5'd0};

      // Table address
      if (accept_write && decode_select_q[REG_TABLE_ADDR]) begin
        table_addr_q <= decode_wdata_q[7:0];
      end else if (table_write || table_read_done) begin
        table_addr_q <= table_addr_q + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write        <= 1'b0;
      table_read         <= 1'b0;
      table_wait_q       <= 1'b0;
      table_wait_count_q <= '0;
    end else begin
      table_write <= accept_write && decode_select_q[REG_TABLE_DATA] && lanes_idle;
      table_read  <= accept_read && decode_select_q[REG_TABLE_DATA];
      if (table_read) begin
        table_wait_q       <= 1'b1;
        table_wait_count_q <= '0;
      end else if (table_read_done || table_read_late) begin
        table_wait_q <= 1'b0;
      end else if (table_wait_q) begin
        table_wait_count_q <= table_wait_count_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_wdata <= decode_wdata_q;
    if (accept_read && decode_select_q[REG_TABLE_DATA]) begin
      table_wait_tag_q <= decode_tag_q;
    end
  end

  assign table_addr = table_addr_q;

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
      if (decode_select_q[REG_ROOT0 + occasion]) begin
        read_data = {24'd0, shadow_root_q[occasion]};
      end
    end
    if (decode_select_q[REG_OCC_COUNT]) begin
      read_data = {29'd0, shadow_occ_count_q};
    end
    if (decode_select_q[REG_REP_COUNT]) begin
      read_data = {28'd0, shadow_rep_count_q};
    end
    if (decode_select_q[REG_COMMIT]) begin
      read_data = {27'd0, commit_armed_q, commit_slot_q};
    end
    if (decode_select_q[REG_ACTIVE]) begin
      read_data = {active_root[3], active_root[2], active_root[1], active_root[0]};
    end
    if (decode_select_q[REG_STATUS]) begin
      read_data = {26'd0, status_q};
    end
    if (decode_select_q[REG_ACTIVE_COUNT]) begin
      read_data = {20'd0, mark_slot_q, active_rep_count, 1'b0, active_occ_count};
    end
    if (decode_select_q[REG_TABLE_ADDR]) begin
      read_data = {24'd0, table_addr_q};
    end
    if (decode_select_q[REG_LANE_IDLE]) begin
      read_data = {31'd0, lanes_idle};
    end
  end

  // A table read answers later from the wait state. The ring hub keeps one
  // access in flight, so no other request can reach the response register
  // while a table read waits.
  logic                 rsp_valid_q;
  logic [RSP_BUS_W-2:0] rsp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= (decode_answer_q && !(accept_read && decode_select_q[REG_TABLE_DATA]))
                  || table_read_done
                  || table_read_late;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_done) begin
      rsp_q <= {1'b0, table_wait_tag_q, table_rdata};
    end else if (table_read_late) begin
      rsp_q <= {1'b1, table_wait_tag_q, 32'd0};
    end else if (decode_answer_q) begin
      rsp_q <= {decode_error_q || table_refused,
                decode_tag_q,
                (accept_read ? read_data : 32'd0)};
    end else begin
      rsp_q <= '0;
    end
  end

  assign rsp_data = {rsp_valid_q, rsp_q};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_access_in_flight : assert (!(table_wait_q && decode_answer_q));
    end
  end

endmodule
