// ============================================================================
// slice_ingress_tb.sv
// Unit test of slice_ingress with slice_regs
// ============================================================================

`timescale 1ns / 1ps

module slice_ingress_tb;

  import prach_pkg::*;

  localparam int PAIR_LAST     = PAIRS - 1;
  localparam int WATCHDOG      = 400_000;
  localparam int RESPONSE_WAIT = 12;
  localparam int DONE_DELAY    = 16;
  localparam int RELEASE_DELAY = 40;

  // --------------------------------------------------------------------------
  // Clock, reset and checks
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   passes = 0;
  int   errors = 0;

  always #0.339 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                      smp_valid = 1'b0;
  logic                      smp_ready;
  logic [63:0]               smp_data = '0;
  logic [TAG_W-1:0]          smp_tag = '0;

  logic [LANES-1:0]          beat_valid;
  logic [LANES-1:0]          beat_ready = '0;
  logic [LANES-1:0][63:0]    beat_data;
  logic [LANES-1:0]          beat_first;
  logic [LANES-1:0][7:0]     beat_root;

  logic [LANES-1:0]          desc_valid;
  logic [1:0]                desc_occasion;
  logic [2:0]                desc_beam;
  logic                      desc_first_rep;
  logic                      desc_last_rep;
  logic [3:0]                desc_slot;
  logic                      desc_error;

  logic                      mark_valid;
  logic [3:0]                mark_slot;
  logic [OCCASIONS-1:0][7:0] active_root;
  logic [2:0]                active_occ_count;
  logic [3:0]                active_rep_count;
  logic [5:0]                status_set;

  logic [CMD_BUS_W-1:0]      cmd_data = '0;
  logic [OCCASIONS-1:0]      done_sent = '0;
  logic [OCCASIONS-1:0]      late_error;

  logic [CFG_BUS_W-1:0]      cfg_data = '0;
  logic [RSP_BUS_W-1:0]      rsp_data;
  logic [RSP_BUS_W-1:0]      peer_rsp_data;

  logic [LANES-1:0]          lane_idle;
  logic                      table_write;
  logic                      table_read;
  logic [7:0]                table_addr;
  logic [31:0]               table_wdata;
  logic [31:0]               table_rdata = '0;
  logic                      table_rdata_valid = 1'b0;

  logic [OCCASIONS-1:0][7:0] peer_active_root;
  logic [2:0]                peer_active_occ_count;
  logic [3:0]                peer_active_rep_count;
  logic                      peer_table_write;
  logic                      peer_table_read;
  logic [7:0]                peer_table_addr;
  logic [31:0]               peer_table_wdata;

  slice_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .smp_tag          (smp_tag),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_root        (beat_root),
    .desc_valid       (desc_valid),
    .desc_occasion    (desc_occasion),
    .desc_beam        (desc_beam),
    .desc_first_rep   (desc_first_rep),
    .desc_last_rep    (desc_last_rep),
    .desc_slot        (desc_slot),
    .desc_error       (desc_error),
    .mark_valid       (mark_valid),
    .mark_slot        (mark_slot),
    .active_root      (active_root),
    .active_occ_count (active_occ_count),
    .active_rep_count (active_rep_count),
    .status_set       (status_set),
    .cmd_data         (cmd_data),
    .done_sent        (done_sent),
    .late_error       (late_error)
  );

  slice_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (2'd0),
    .cfg_data          (cfg_data),
    .rsp_data          (rsp_data),
    .mark_valid        (mark_valid),
    .mark_slot         (mark_slot),
    .status_set        (status_set),
    .active_root       (active_root),
    .active_occ_count  (active_occ_count),
    .active_rep_count  (active_rep_count),
    .lane_idle         (lane_idle),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .table_rdata_valid (table_rdata_valid)
  );

  // Registers of a second slice on the same bus, for the broadcast rules
  slice_regs u_peer_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (2'd1),
    .cfg_data          (cfg_data),
    .rsp_data          (peer_rsp_data),
    .mark_valid        (1'b0),
    .mark_slot         (4'd0),
    .status_set        (6'd0),
    .active_root       (peer_active_root),
    .active_occ_count  (peer_active_occ_count),
    .active_rep_count  (peer_active_rep_count),
    .lane_idle         ({LANES{1'b1}}),
    .table_write       (peer_table_write),
    .table_read        (peer_table_read),
    .table_addr        (peer_table_addr),
    .table_wdata       (peer_table_wdata),
    .table_rdata       (32'd0),
    .table_rdata_valid (1'b0)
  );

  // --------------------------------------------------------------------------
  // Expected transforms
  // --------------------------------------------------------------------------

  class Transform;
    int          lane;
    int          occasion;
    int          beam;
    int          rep;
    int          slot;
    bit          first_rep;
    bit          last_rep;
    bit          error;
    int          root;
    logic [63:0] beat [PAIRS];
  endclass

  // One queue for all lanes: Verilator 5.046 loses push_back on an array of
  // queues of size 1 indexed by a variable, which LANES = 1 produces.
  Transform        expected [$];
  logic [75:0]     stimulus [$];
  int              expected_count = 0;

  function automatic logic [63:0] pattern(input int slot, input int rep, input int occasion,
                                          input int beam, input int pair, input int variant);
    logic [31:0] mix;
    mix = 32'(slot * 7919 + rep * 104729 + occasion * 31 + beam * 1009 + pair * 17 + variant * 65537);
    return {8'h5A, 4'(slot), 4'(rep), 4'(occasion), 4'(beam), 8'(pair), mix};
  endfunction

  function automatic void send_raw(input int occasion, input int beam, input int code,
                                   input logic [63:0] data);
    stimulus.push_back({3'(beam), 2'(occasion), 7'(code), data});
  endfunction

  function automatic void send_pairs(input int slot, input int rep, input int occasion,
                                     input int beam, input int first_pair, input int last_pair,
                                     input bit mark = 1'b0, input int variant = 0,
                                     input int skip = -1);
    for (int pair = first_pair; pair <= last_pair; pair++) begin
      if (pair != skip) begin
        send_raw(occasion, beam, (mark && (pair == 0)) ? MARK_BASE + slot : pair,
                 pattern(slot, rep, occasion, beam, pair, variant));
      end
    end
  endfunction

  // real_last: pairs above it are zero; zero_pair: one zero pair
  function automatic void expect_block(input int slot, input int rep, input int occasion,
                                       input int beam, input int reps, input int root,
                                       input bit error, input int real_last = PAIR_LAST,
                                       input int zero_pair = -1);
    Transform transform;
    transform = new();
    transform.lane      = beam % LANES;
    transform.occasion  = occasion;
    transform.beam      = beam;
    transform.rep       = rep;
    transform.slot      = slot;
    transform.first_rep = (rep == 0);
    transform.last_rep  = (rep == reps - 1);
    transform.error     = error;
    transform.root      = root;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if ((pair <= real_last) && (pair != zero_pair)) begin
        transform.beat[pair] = pattern(slot, rep, occasion, beam, pair, 0);
      end else begin
        transform.beat[pair] = '0;
      end
    end
    expected.push_back(transform);
    expected_count++;
  endfunction

  function automatic void normal_slot(input int slot, input int occasions, input int reps,
                                      input int root0, input int root1);
    for (int rep = 0; rep < reps; rep++) begin
      for (int occasion = 0; occasion < occasions; occasion++) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
          send_pairs(slot, rep, occasion, beam, 0, PAIR_LAST, (rep == 0) && (occasion == 0) && (beam == 0));
          expect_block(slot, rep, occasion, beam, reps, (occasion == 0) ? root0 : root1, 1'b0);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stream source
  // --------------------------------------------------------------------------

  bit stream_enable = 1'b0;
  bit stream_pending = 1'b0;

  // The beat is taken at the next rising edge when ready is high now, since
  // ready is a register of the design and holds until that edge.
  always @(negedge clk) begin
    if (!stream_pending && stream_enable && (stimulus.size() > 0) && ($urandom_range(7) != 0)) begin
      stream_pending = 1'b1;
    end
    smp_valid = stream_pending;
    if (stream_pending) begin
      {smp_tag, smp_data} = stimulus[0];
    end
    if (stream_pending && smp_ready) begin
      void'(stimulus.pop_front());
      stream_pending = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane and profile stand-ins
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] lane;
    logic [1:0] occasion;
    logic [2:0] beam;
    logic       first_rep;
    logic       last_rep;
    logic [3:0] slot;
    logic       error;
  } descriptor_t;

  descriptor_t     descriptors [$];
  Transform        current [LANES];
  int              beat_index [LANES];
  int              first_beat_cycle [16];
  bit              done_seen [OCCASIONS][16];
  int              received_count = 0;

  initial begin
    for (int slot = 0; slot < 16; slot++) begin
      first_beat_cycle[slot] = -1;
      for (int occasion = 0; occasion < OCCASIONS; occasion++) begin
        done_seen[occasion][slot] = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      beat_index[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_idle
    assign lane_idle[lane] = !beat_valid[lane] && (beat_index[lane] == 0);
  end

  bit          auto_release = 1'b1;
  logic [31:0] commands [$];

  function automatic logic [31:0] release_command(input int occasion, input int slot);
    return {CMD_RELEASE, 2'(occasion), 23'd0, 4'(slot)};
  endfunction

  // Done follows the last beat of beam 7 of the last repetition, and the
  // detector stand-in releases the occasion later unless the test holds it.
  task automatic send_done(input int occasion, input int slot);
    repeat (DONE_DELAY) @(negedge clk);
    done_sent[occasion] = 1'b1;
    done_seen[occasion][slot] = 1'b1;
    @(negedge clk);
    done_sent[occasion] = 1'b0;
    if (auto_release) begin
      repeat (RELEASE_DELAY) @(negedge clk);
      commands.push_back(release_command(occasion, slot));
    end
  endtask

  // Lanes take a beat every second cycle, lane 1 a cycle after lane 0
  int expected_index [$];
  int descriptor_index [$];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (desc_valid[lane]) begin
        descriptors.push_back({4'(lane), desc_occasion, desc_beam, desc_first_rep, desc_last_rep,
                              desc_slot, desc_error});
      end
      beat_ready[lane] = rst_n && (((cycle + lane) % 2) == 0);
      if (beat_valid[lane] && beat_ready[lane]) begin
        if (beat_first[lane]) begin
          check(beat_index[lane] == 0, $sformatf("lane %0d first beat inside a transform", lane));
          expected_index = expected.find_first_index(item) with (item.lane == lane);
          descriptor_index = descriptors.find_first_index(item) with (item.lane == 4'(lane));
          check(expected_index.size() > 0, $sformatf("lane %0d unexpected transform", lane));
          check(descriptor_index.size() > 0, $sformatf("lane %0d first beat without descriptor", lane));
          if ((expected_index.size() > 0) && (descriptor_index.size() > 0)) begin
            descriptor_t descriptor;
            current[lane] = expected[expected_index[0]];
            expected.delete(expected_index[0]);
            descriptor = descriptors[descriptor_index[0]];
            descriptors.delete(descriptor_index[0]);
            beat_index[lane] = 0;
            check((descriptor.occasion == 2'(current[lane].occasion))
                  && (descriptor.beam == 3'(current[lane].beam))
                  && (descriptor.first_rep == current[lane].first_rep)
                  && (descriptor.last_rep == current[lane].last_rep)
                  && (descriptor.slot == 4'(current[lane].slot))
                  && (descriptor.error == current[lane].error),
                  $sformatf("lane %0d descriptor %p, expected slot %0d rep %0d occasion %0d beam %0d error %0d",
                            lane, descriptor, current[lane].slot, current[lane].rep,
                            current[lane].occasion, current[lane].beam, current[lane].error));
            check(beat_root[lane] == 8'(current[lane].root),
                  $sformatf("lane %0d root %0d, expected %0d", lane, beat_root[lane], current[lane].root));
            if (first_beat_cycle[current[lane].slot] < 0) begin
              first_beat_cycle[current[lane].slot] = cycle;
            end
          end
        end
        if (current[lane] != null) begin
          check(beat_data[lane] == current[lane].beat[beat_index[lane]],
                $sformatf("lane %0d slot %0d rep %0d occasion %0d beam %0d pair %0d data %h, expected %h",
                          lane, current[lane].slot, current[lane].rep, current[lane].occasion,
                          current[lane].beam, beat_index[lane], beat_data[lane],
                          current[lane].beat[beat_index[lane]]));
          beat_index[lane]++;
          if (beat_index[lane] == PAIRS) begin
            beat_index[lane] = 0;
            received_count++;
            if (current[lane].last_rep && (current[lane].beam == BEAMS - 1)) begin
              automatic int done_occasion = current[lane].occasion;
              automatic int done_slot = current[lane].slot;
              fork
                send_done(done_occasion, done_slot);
              join_none
            end
            current[lane] = null;
          end
        end else begin
          check(1'b0, $sformatf("lane %0d beat outside a transform", lane));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command bus
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    cmd_data = (commands.size() > 0) ? commands.pop_front() : '0;
  end

  // --------------------------------------------------------------------------
  // Table stand-in for lane 0, three cycles of read latency
  // --------------------------------------------------------------------------

  logic [31:0] table_memory [LANES][256];
  int          table_extra_delay = 0;
  int          table_due [$];
  int          table_read_address [$];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        table_memory[lane][entry] = '0;
      end
    end
  end

  always @(negedge clk) begin
    table_rdata_valid = 1'b0;
    if ((table_due.size() > 0) && (table_due[0] == cycle)) begin
      table_rdata_valid = 1'b1;
      table_rdata = table_memory[0][table_read_address[0]];
      void'(table_due.pop_front());
      void'(table_read_address.pop_front());
    end
    if (table_write) begin
      for (int lane = 0; lane < LANES; lane++) begin
        table_memory[lane][table_addr] = table_wdata;
      end
    end
    if (table_read) begin
      table_due.push_back(cycle + 3 + table_extra_delay);
      table_read_address.push_back(int'(table_addr));
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------

  localparam int FROM_NONE = 0;
  localparam int FROM_SLICE0 = 1;
  localparam int FROM_SLICE1 = 2;

  logic [5:0] next_tag = 6'd1;

  function automatic logic [15:0] address(input int target, input int offset);
    return {4'(target), 12'(offset)};
  endfunction

  task automatic cfg_access(input bit write, input logic [15:0] where, input logic [31:0] wdata,
                            input int answerer, input bit expect_error,
                            input bit check_data, input logic [31:0] expect_data,
                            output logic [31:0] rdata);
    logic [5:0] tag;
    int         answers;
    int         peer_answers;
    int         latency;
    tag = next_tag;
    next_tag = next_tag + 6'd1;
    answers = 0;
    peer_answers = 0;
    latency = -1;
    rdata = '0;
    @(negedge clk);
    cfg_data = {1'b1, write, where, wdata, tag};
    @(negedge clk);
    cfg_data = '0;
    for (int wait_cycle = 1; wait_cycle <= RESPONSE_WAIT; wait_cycle++) begin
      @(negedge clk);
      if (rsp_data[39]) begin
        answers++;
        latency = wait_cycle + 1;
        rdata = rsp_data[31:0];
        check(rsp_data[37:32] == tag, $sformatf("response tag %0d, expected %0d", rsp_data[37:32], tag));
        check(rsp_data[38] == expect_error,
              $sformatf("access %h: error %0d, expected %0d", where, rsp_data[38], expect_error));
        if (check_data) begin
          check(rsp_data[31:0] == expect_data,
                $sformatf("read %h: %h, expected %h", where, rsp_data[31:0], expect_data));
        end
        if (expect_error || write) begin
          check(rsp_data[31:0] == '0, $sformatf("access %h: data %h in a write or error response",
                                                where, rsp_data[31:0]));
        end
      end
      if (peer_rsp_data[39]) begin
        peer_answers++;
        latency = wait_cycle + 1;
        rdata = peer_rsp_data[31:0];
        check(peer_rsp_data[37:32] == tag, "peer response tag");
        check(peer_rsp_data[38] == expect_error, $sformatf("peer access %h: error flag", where));
        if (check_data) begin
          check(peer_rsp_data[31:0] == expect_data,
                $sformatf("peer read %h: %h, expected %h", where, peer_rsp_data[31:0], expect_data));
        end
      end
    end
    check(answers == ((answerer == FROM_SLICE0) ? 1 : 0),
          $sformatf("access %h: %0d answers from slice 0", where, answers));
    check(peer_answers == ((answerer == FROM_SLICE1) ? 1 : 0),
          $sformatf("access %h: %0d answers from slice 1", where, peer_answers));
    if (answerer != FROM_NONE) begin
      check((latency > 0) && (latency <= 8), $sformatf("access %h answered after %0d cycles", where, latency));
    end
  endtask

  task automatic reg_write(input int offset, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] unused;
    cfg_access(1'b1, address(0, offset), value, FROM_SLICE0, expect_error, 1'b0, '0, unused);
  endtask

  task automatic reg_expect(input int offset, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b0, address(0, offset), '0, FROM_SLICE0, 1'b0, 1'b1, value, unused);
  endtask

  task automatic wait_mark(input int slot);
    do begin
      @(negedge clk);
    end while (!(mark_valid && (mark_slot == 4'(slot))));
  endtask

  task automatic status_expect_and_clear(input logic [5:0] bits);
    reg_expect('h008, {26'd0, bits});
    reg_write('h008, 32'h3F);
    reg_expect('h008, 32'd0);
  endtask

  // --------------------------------------------------------------------------
  // Register table before the stream
  // --------------------------------------------------------------------------

  task automatic register_checks;
    logic [31:0] unused;

    // Reset values
    reg_expect('h000, 32'd1);
    reg_expect('h003, 32'd1);
    reg_expect('h004, 32'd4);
    reg_expect('h005, 32'd1);
    reg_expect('h006, 32'd0);
    reg_expect('h007, 32'h0101_0101);
    reg_expect('h008, 32'd0);
    reg_expect('h009, 32'h0000_0014);
    reg_expect('h00A, 32'd0);
    reg_expect('h00C, 32'd1);

    // Range checks and read-only registers
    reg_write('h000, 32'd0, 1'b1);
    reg_write('h001, 32'd139, 1'b1);
    reg_write('h004, 32'd0, 1'b1);
    reg_write('h004, 32'd5, 1'b1);
    reg_write('h005, 32'd0, 1'b1);
    reg_write('h005, 32'd13, 1'b1);
    reg_write('h007, 32'd5, 1'b1);
    reg_write('h009, 32'd5, 1'b1);
    reg_write('h00C, 32'd5, 1'b1);
    reg_expect('h000, 32'd1);
    reg_expect('h001, 32'd1);
    reg_expect('h004, 32'd4);
    reg_expect('h005, 32'd1);
    cfg_access(1'b0, address(0, 'h00D), '0, FROM_SLICE0, 1'b1, 1'b0, '0, unused);
    cfg_access(1'b1, address(0, 'h100), 32'd1, FROM_SLICE0, 1'b1, 1'b0, '0, unused);
    reg_write('h001, 32'd138);
    reg_expect('h001, 32'd138);

    // Targets and broadcast
    cfg_access(1'b1, address(8, 'h002), 32'd33, FROM_SLICE0, 1'b0, 1'b0, '0, unused);
    reg_expect('h002, 32'd33);
    cfg_access(1'b0, address(1, 'h002), '0, FROM_SLICE1, 1'b0, 1'b1, 32'd33, unused);
    cfg_access(1'b0, address(8, 'h002), '0, FROM_SLICE0, 1'b1, 1'b0, '0, unused);
    cfg_access(1'b1, address(1, 'h003), 32'd44, FROM_SLICE1, 1'b0, 1'b0, '0, unused);
    reg_expect('h003, 32'd1);
    cfg_access(1'b0, address(2, 'h000), '0, FROM_NONE, 1'b0, 1'b0, '0, unused);
    cfg_access(1'b0, address(4, 'h000), '0, FROM_NONE, 1'b0, 1'b0, '0, unused);

    // Table access with every lane idle
    reg_write('h00A, 32'd5);
    reg_write('h00B, 32'hAAAA_0001);
    reg_write('h00B, 32'hAAAA_0002);
    reg_write('h00B, 32'hAAAA_0003);
    reg_expect('h00A, 32'd8);
    for (int lane = 0; lane < LANES; lane++) begin
      check(table_memory[lane][6] == 32'hAAAA_0002, $sformatf("lane %0d table entry 6", lane));
    end
    reg_write('h00A, 32'h105);
    reg_expect('h00A, 32'd5);
    reg_expect('h00B, 32'hAAAA_0001);
    reg_expect('h00B, 32'hAAAA_0002);
    reg_expect('h00A, 32'd7);
    table_extra_delay = 2;
    cfg_access(1'b0, address(0, 'h00B), '0, FROM_SLICE0, 1'b1, 1'b0, '0, unused);
    table_extra_delay = 0;
    repeat (4) @(negedge clk);
    reg_expect('h00A, 32'd7);
    reg_expect('h00B, 32'hAAAA_0003);
    reg_expect('h008, 32'd0);

    // Commit without a mark changes nothing active
    reg_write('h006, 32'd9);
    reg_write('h006, 32'd3);
    reg_expect('h006, 32'h13);
    reg_expect('h007, 32'h0101_0101);
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  task automatic build_stream;
    // Dropped after reset, before the first mark
    send_pairs(1, 0, 0, 1, 3, 7);

    // Slot 1: two repetitions of two occasions in order
    normal_slot(1, 2, 2, 10, 20);

    // Slot 2: pair 17 of one transform and pair 69 of another are missing
    for (int rep = 0; rep < 2; rep++) begin
      for (int occasion = 0; occasion < 2; occasion++) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
          automatic bit first_gap  = (rep == 0) && (occasion == 0) && (beam == 3);
          automatic bit second_gap = (rep == 1) && (occasion == 1) && (beam == 5);
          automatic bit after_gap  = (rep > 0) || (occasion > 0) || (beam > 3);
          send_pairs(2, rep, occasion, beam, 0, PAIR_LAST, (rep == 0) && (occasion == 0) && (beam == 0),
                     0, first_gap ? 17 : (second_gap ? 69 : -1));
          expect_block(2, rep, occasion, beam, 2, (occasion == 0) ? 10 : 20, after_gap,
                       PAIR_LAST, first_gap ? 17 : (second_gap ? 69 : -1));
        end
      end
    end

    // Slot 3: beam 2 repeated, beam 4 missing and pair 10 of beam 6 repeated
    for (int rep = 0; rep < 2; rep++) begin
      for (int occasion = 0; occasion < 2; occasion++) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
          automatic bit special = (rep == 0) && (occasion == 0);
          automatic bit after_repeat = !special || (beam >= 3);
          if (special && (beam == 4)) begin
            expect_block(3, rep, occasion, beam, 2, 10, 1'b1, -1);
          end else if (special && (beam == 6)) begin
            send_pairs(3, rep, occasion, beam, 0, 10);
            send_pairs(3, rep, occasion, beam, 10, 10, 1'b0, 2);
            send_pairs(3, rep, occasion, beam, 11, PAIR_LAST);
            expect_block(3, rep, occasion, beam, 2, 10, 1'b1);
          end else begin
            send_pairs(3, rep, occasion, beam, 0, PAIR_LAST, special && (beam == 0));
            expect_block(3, rep, occasion, beam, 2, (occasion == 0) ? 10 : 20, after_repeat);
          end
          if (special && (beam == 2)) begin
            send_pairs(3, rep, occasion, beam, 0, PAIR_LAST, 1'b0, 1);
          end
        end
      end
    end

    // Slot 4: a pair code of 80 in occasion 1, beam 2, then beats until the next mark
    for (int beam = 0; beam < BEAMS; beam++) begin
      send_pairs(4, 0, 0, beam, 0, PAIR_LAST, beam == 0);
      expect_block(4, 0, 0, beam, 2, 10, 1'b0);
    end
    send_pairs(4, 0, 1, 0, 0, PAIR_LAST);
    expect_block(4, 0, 1, 0, 2, 20, 1'b0);
    send_pairs(4, 0, 1, 1, 0, PAIR_LAST);
    expect_block(4, 0, 1, 1, 2, 20, 1'b0);
    send_pairs(4, 0, 1, 2, 0, 29);
    send_raw(1, 2, 80, pattern(4, 0, 1, 2, 30, 3));
    expect_block(4, 0, 1, 2, 2, 20, 1'b0, 29);
    send_pairs(4, 0, 1, 2, 30, PAIR_LAST);
    send_raw(3, 0, 0, pattern(4, 0, 3, 0, 0, 3));
    for (int beam = 3; beam < BEAMS; beam++) begin
      send_pairs(4, 0, 1, beam, 0, PAIR_LAST);
    end
    send_pairs(4, 1, 0, 0, 0, 20);

    // Slot 5: recovery
    normal_slot(5, 2, 2, 10, 20);

    // Slot 6: the mark of slot 7 arrives inside beam 4 of repetition 1
    for (int occasion = 0; occasion < 2; occasion++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        send_pairs(6, 0, occasion, beam, 0, PAIR_LAST, (occasion == 0) && (beam == 0));
        expect_block(6, 0, occasion, beam, 2, (occasion == 0) ? 10 : 20, 1'b0);
      end
    end
    for (int beam = 0; beam < 4; beam++) begin
      send_pairs(6, 1, 0, beam, 0, PAIR_LAST);
      expect_block(6, 1, 0, beam, 2, 10, 1'b0);
    end
    send_pairs(6, 1, 0, 4, 0, 40);
    expect_block(6, 1, 0, 4, 2, 10, 1'b0, 40);

    // Slots 7 and 8: roots 55 and 66 and one repetition from the commit at slot 7
    normal_slot(7, 2, 1, 55, 66);
    normal_slot(8, 2, 1, 55, 66);

    // Slot 9: occasion 2 is above the occasion count
    for (int beam = 0; beam < 2; beam++) begin
      send_pairs(9, 0, 0, beam, 0, (beam == 0) ? PAIR_LAST : 4, beam == 0);
    end
    expect_block(9, 0, 0, 0, 1, 55, 1'b0);
    expect_block(9, 0, 0, 1, 1, 55, 1'b0, 4);
    send_raw(2, 1, 5, pattern(9, 0, 2, 1, 5, 3));
    send_pairs(9, 0, 0, 1, 5, PAIR_LAST);

    // Slot 10: recovery, then beam 7 of occasion 1 again after the last transform
    normal_slot(10, 2, 1, 55, 66);
    send_pairs(10, 0, 1, 7, 0, PAIR_LAST, 1'b0, 1);

    // Slot 11: beam 2 missing as the first error of the slot
    for (int occasion = 0; occasion < 2; occasion++) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        automatic bit skipped = (occasion == 0) && (beam == 2);
        if (!skipped) begin
          send_pairs(11, 0, occasion, beam, 0, PAIR_LAST, (occasion == 0) && (beam == 0));
        end
        expect_block(11, 0, occasion, beam, 1, (occasion == 0) ? 55 : 66, (occasion > 0) || (beam >= 2),
                     skipped ? -1 : PAIR_LAST);
      end
    end

    // Slot 12: beam 5 ends at pair 49 and beam 6 is missing, then the mark
    // of slot 13 arrives inside beam 4 of occasion 1
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (beam != 6) begin
        send_pairs(12, 0, 0, beam, 0, (beam == 5) ? 49 : PAIR_LAST, beam == 0);
      end
      expect_block(12, 0, 0, beam, 1, 55, beam > 5, (beam == 5) ? 49 : ((beam == 6) ? -1 : PAIR_LAST));
    end
    for (int beam = 0; beam < 5; beam++) begin
      send_pairs(12, 0, 1, beam, 0, (beam == 4) ? 9 : PAIR_LAST);
      expect_block(12, 0, 1, beam, 1, 66, 1'b1, (beam == 4) ? 9 : PAIR_LAST);
    end

    // Slot 13: the mark is tagged beam 1, so beam 0 is inserted as zeros
    expect_block(13, 0, 0, 0, 1, 55, 1'b1, -1);
    for (int occasion = 0; occasion < 2; occasion++) begin
      for (int beam = (occasion == 0) ? 1 : 0; beam < BEAMS; beam++) begin
        send_pairs(13, 0, occasion, beam, 0, PAIR_LAST, (occasion == 0) && (beam == 1));
        expect_block(13, 0, occasion, beam, 1, (occasion == 0) ? 55 : 66, 1'b1);
      end
    end
  endtask

  // Bad-input run: one stimulus beat of slot 5 is changed after its
  // expectation was recorded, and the test must report a mismatch.
  task automatic corrupt_one_beat;
    for (int index = 0; index < stimulus.size(); index++) begin
      if (stimulus[index][63:48] == {8'h5A, 4'd5, 4'd1}) begin
        stimulus[index][0] = !stimulus[index][0];
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] unused;

    build_stream();
    if ($test$plusargs("corrupt")) begin
      corrupt_one_beat();
    end

    repeat (8) @(negedge clk);
    check(!smp_ready, "ready low in reset");
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    register_checks();

    // Configuration of slot 1
    reg_write('h004, 32'd2);
    reg_write('h005, 32'd2);
    reg_write('h000, 32'd10);
    reg_write('h001, 32'd20);
    reg_write('h006, 32'd1);
    reg_expect('h006, 32'h11);

    stream_enable = 1'b1;

    // Slot 1: commit, then the shadow of slot 7 and a refused table write
    wait_mark(1);
    @(negedge clk);
    check(active_root[0] == 8'd10 && active_root[1] == 8'd20 && active_occ_count == 3'd2
          && active_rep_count == 4'd2, "commit at the mark of slot 1");
    reg_expect('h006, 32'h01);
    reg_expect('h009, 32'h0000_0122);
    reg_write('h000, 32'd55);
    reg_write('h001, 32'd66);
    reg_write('h005, 32'd1);
    reg_write('h006, 32'd7);
    reg_expect('h006, 32'h17);
    wait (beat_index[0] > 5);
    reg_write('h00B, 32'h1234_5678, 1'b1);
    check(table_memory[0][8] == 32'd0, "refused table write left the table");
    reg_expect('h00A, 32'd8);
    reg_expect('h00C, 32'd0);

    wait_mark(2);
    status_expect_and_clear(6'b10_0000);
    wait_mark(3);
    status_expect_and_clear(6'b00_0010);
    wait_mark(4);
    status_expect_and_clear(6'b00_1100);
    wait_mark(5);
    repeat (20) @(negedge clk);
    status_expect_and_clear(6'b01_0001);
    wait_mark(6);
    @(negedge clk);
    check(active_root[0] == 8'd10 && active_rep_count == 4'd2, "mark of slot 6 keeps the active values");
    reg_expect('h006, 32'h17);
    status_expect_and_clear(6'b00_0000);

    // Slot 7: new roots, then hold of slot 8 until its release
    wait_mark(7);
    auto_release = 1'b0;
    @(negedge clk);
    check(active_root[0] == 8'd55 && active_root[1] == 8'd66 && active_rep_count == 4'd1,
          "commit at the mark of slot 7");
    reg_expect('h007, 32'h0121_4237);
    reg_expect('h009, 32'h0000_0712);
    reg_expect('h006, 32'h07);
    repeat (100) @(negedge clk);
    status_expect_and_clear(6'b01_0000);

    wait (done_seen[0][7] && done_seen[1][7]);
    repeat (200) @(negedge clk);
    check(first_beat_cycle[8] < 0, "slot 8 held while slot 7 waits for release");
    check(!smp_ready, "stream held while slot 7 waits for release");
    commands.push_back(release_command(0, 6));
    repeat (200) @(negedge clk);
    check(first_beat_cycle[8] < 0, "release with another slot is ignored");
    commands.push_back(release_command(1, 7));
    repeat (200) @(negedge clk);
    check(first_beat_cycle[8] < 0, "occasion 0 of slot 8 still held");
    auto_release = 1'b1;
    begin
      automatic int released = cycle;
      commands.push_back(release_command(0, 7));
      wait (first_beat_cycle[8] >= 0);
      check(first_beat_cycle[8] > released, "slot 8 starts after its release");
    end

    wait_mark(9);
    status_expect_and_clear(6'b00_0000);
    wait_mark(10);
    repeat (100) @(negedge clk);
    status_expect_and_clear(6'b01_0001);
    wait_mark(11);
    status_expect_and_clear(6'b00_0100);
    wait_mark(12);
    status_expect_and_clear(6'b00_1000);
    wait_mark(13);
    repeat (100) @(negedge clk);
    status_expect_and_clear(6'b01_1010);

    // Drain
    wait ((stimulus.size() == 0) && (received_count == expected_count) && (&lane_idle));
    repeat (200) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d transforms left", expected.size()));
    check(descriptors.size() == 0, $sformatf("%0d descriptors left", descriptors.size()));
    check(done_seen[0][10] && done_seen[1][10] && done_seen[0][11] && done_seen[1][11]
          && done_seen[0][13] && done_seen[1][13], "done of complete slots");
    check(done_seen[0][12], "done of occasion 0 of slot 12, complete before its abandon");
    check(!done_seen[0][4] && !done_seen[1][4] && !done_seen[0][6] && !done_seen[1][6]
          && !done_seen[0][9] && !done_seen[1][12], "no done for abandoned occasions");
    reg_expect('h008, 32'h08);

    $display("slice_ingress_tb: %0d transforms, %0d checks, ended at cycle %0d",
             received_count, passes + errors, cycle);
    $display("%0d passed, %0d failed", passes, errors);
    if (errors != 0) begin
      $fatal(1, "slice_ingress_tb failed");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR watchdog at cycle %0d: %0d of %0d transforms, %0d beats left",
             cycle, received_count, expected_count, stimulus.size());
    $display("%0d passed, %0d failed", passes, errors + 1);
    $fatal(1, "slice_ingress_tb timed out");
  end

endmodule
