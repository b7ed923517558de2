// ============================================================================
// ring_tb.sv
// Unit test of top_ring_hub with stand-in partitions
// ============================================================================

`timescale 1ps / 1ps

module ring_tb;

  import prach_pkg::*;

  localparam int CLK_HALF        = 339;
  localparam int RING_HALF       = 2000;
  localparam int RING_PHASE      = 1234;
  localparam int MAIN_RESET_MIN  = 64;
  localparam int RING_RESET_MIN  = 16;
  localparam int WATCHDOG_NS     = 2_000_000;
  localparam int SETTLE_CYCLES   = 400;

  localparam logic [11:0] OFFSET_READ_ONLY = 12'h100;
  localparam logic [11:0] OFFSET_SILENT    = 12'hFFF;
  localparam logic [11:0] OFFSET_LATE      = 12'hFFE;
  localparam int          LATE_CYCLES      = 70;
  localparam logic [5:0]  QUEUE_VALUE      = 6'd17;

  // Read responses taken around one bad frame, and how many of them may
  // come ahead of its error response
  localparam int READS_AROUND_BAD   = 200;
  localparam int BAD_RESPONSE_BOUND = 3;

  // Expected outcome of a request
  localparam int EXPECT_EXACT          = 0;
  localparam int EXPECT_ERROR          = 1;
  localparam int EXPECT_NONE           = 2;
  localparam int EXPECT_ERROR_OR_EXACT = 3;
  localparam int EXPECT_ERROR_OR_NONE  = 4;
  localparam int EXPECT_ANY            = 5;

  // --------------------------------------------------------------------------
  // Clocks and checks
  // --------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ring edges fall on even picoseconds and clk edges on odd ones, so the two
  // clocks never share a time step.
  always #CLK_HALF clk = ~clk;

  initial begin
    #RING_PHASE;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  int core_cycle = 0;
  int ring_cycle = 0;
  int errors     = 0;
  int checks     = 0;
  int failures   = 0;

  // Checks start once the power-up reset has reached the hub, because the
  // flops hold random values before that.
  bit armed = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  function automatic void fail(input string what);
    errors++;
    $display("ERROR %0t ps ring cycle %0d: %s", $time, ring_cycle, what);
  endfunction

  // One named result per scenario: it passes when no error was seen during it
  task automatic conclude(input string name, input int errors_before);
    checks++;
    if (errors != errors_before) begin
      failures++;
    end
    $display("ring_tb: %s %s", (errors == errors_before) ? "pass" : "FAIL", name);
  endtask

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic [3:0]           slice_rst_n;
  logic                 detector_rst_n;
  logic                 top_rst_n;
  logic                 ring_side_rst_n;

  logic [RING_W-1:0]    ring_in_data  = '0;
  logic                 ring_in_frame = 1'b0;
  logic [RING_W-1:0]    ring_out_data;
  logic                 ring_out_frame;
  logic [CFG_BUS_W-1:0] cfg_data;
  logic [RSP_BUS_W-1:0] rsp_data [5];
  logic [5:0]           queue_count = QUEUE_VALUE;

  top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .slice_rst_n     (slice_rst_n),
    .detector_rst_n  (detector_rst_n),
    .top_rst_n       (top_rst_n),
    .ring_side_rst_n (ring_side_rst_n)
  );

  top_ring_hub u_hub (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_side_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .cfg_data       (cfg_data),
    .rsp_data       (rsp_data),
    .queue_count    (queue_count)
  );

  // --------------------------------------------------------------------------
  // Stand-in partitions
  // --------------------------------------------------------------------------

  // Partition p (slices 0 to 3, detector 4) sits behind 4 - p stations each
  // way, the detector behind none. Registers 0 to 15 are read-write, offset
  // 0x100 is read-only, offset 0xFFF never answers, offset 0xFFE answers
  // after the hub has timed out, and other offsets answer with an error.
  // Idle response buses carry random data.
  logic [CFG_BUS_W-1:0] cfg_line [5];
  logic [31:0]          partition_register [5][16];
  bit                   answer_armed [5];
  int                   answer_due   [5];
  logic [RSP_BUS_W-1:0] answer_beat  [5];
  bit                   late_armed   [5];
  int                   late_due     [5];
  logic [RSP_BUS_W-1:0] late_beat    [5];
  int                   cfg_beats    = 0;
  int                   late_answers = 0;

  function automatic int stations(input int partition);
    return (partition == 4) ? 0 : 4 - partition;
  endfunction

  function automatic logic [31:0] register_reset(input int partition, input int offset);
    return 32'hA000_0000 | (32'(partition) << 16) | 32'(offset);
  endfunction

  always @(posedge clk) begin
    cfg_line[0] <= cfg_data;
    for (int stage = 1; stage < 5; stage++) begin
      cfg_line[stage] <= cfg_line[stage - 1];
    end
  end

  always @(posedge clk) begin
    for (int partition = 0; partition < 5; partition++) begin
      logic [CFG_BUS_W-1:0] beat;
      logic                 write;
      logic [3:0]           target;
      logic [11:0]          offset;
      logic [31:0]          data;
      logic                 error;
      bit                   addressed;

      beat      = cfg_line[stations(partition)];
      write     = beat[54];
      target    = beat[53:50];
      offset    = beat[49:38];
      error     = 1'b0;
      data      = $urandom;
      addressed = beat[55] && (target == 4'(partition) ||
                               (partition < 4 && target == TARGET_ALL_SLICES));

      if (!top_rst_n) begin
        answer_armed[partition] = 1'b0;
        late_armed[partition]   = 1'b0;
        for (int index = 0; index < 16; index++) begin
          partition_register[partition][index] = register_reset(partition, index);
        end
      end else if (addressed) begin
        if (partition == 0) begin
          cfg_beats++;
        end
        if (armed && target == TARGET_ALL_SLICES && !write) begin
          fail("broadcast read reached a partition");
        end
        if (offset < 12'd16) begin
          if (write) begin
            partition_register[partition][offset[3:0]] = beat[37:6];
          end else begin
            data = partition_register[partition][offset[3:0]];
          end
        end else if (offset == OFFSET_READ_ONLY) begin
          error = write;
          if (!write) begin
            data = 32'hC0DE_0000 | 32'(partition);
          end
        end else begin
          error = 1'b1;
        end

        if (offset == OFFSET_LATE) begin
          late_armed[partition] = 1'b1;
          late_due[partition]   = core_cycle + LATE_CYCLES + stations(partition);
          late_beat[partition]  = {1'b1, 1'b0, beat[5:0], 32'($urandom)};
        end else if (offset != OFFSET_SILENT &&
                     (target != TARGET_ALL_SLICES || partition == 0)) begin
          if (armed && answer_armed[partition]) begin
            fail($sformatf("partition %0d got a second access in flight", partition));
          end
          answer_armed[partition] = 1'b1;
          answer_due[partition]   = core_cycle + 1 + int'(offset[2:0]) + stations(partition);
          answer_beat[partition]  = {1'b1, error, beat[5:0], data};
        end
      end

      if (answer_armed[partition] && answer_due[partition] <= core_cycle) begin
        rsp_data[partition]     <= answer_beat[partition];
        answer_armed[partition]  = 1'b0;
      end else if (late_armed[partition] && late_due[partition] <= core_cycle) begin
        rsp_data[partition]   <= late_beat[partition];
        late_armed[partition]  = 1'b0;
        late_answers++;
      end else begin
        rsp_data[partition] <= {1'b0, 7'($urandom), 32'($urandom)};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  logic [31:0] model_register [5][16];
  logic [31:0] model_scratch;

  task automatic model_reset();
    for (int partition = 0; partition < 5; partition++) begin
      for (int index = 0; index < 16; index++) begin
        model_register[partition][index] = register_reset(partition, index);
      end
    end
    model_scratch = '0;
  endtask

  // Outcome of a request served in arrival order; writes update the model
  task automatic predict(input logic write, input logic [15:0] address,
                         input logic [31:0] data, output logic error,
                         output logic [31:0] read);
    logic [3:0]  target;
    logic [11:0] offset;
    target = address[15:12];
    offset = address[11:0];
    error  = 1'b1;
    read   = '0;
    if (target <= TARGET_DETECTOR || (target == TARGET_ALL_SLICES && write)) begin
      if (offset < 12'd16) begin
        error = 1'b0;
        if (write) begin
          for (int partition = 0; partition < 5; partition++) begin
            if (target == 4'(partition) || (target == TARGET_ALL_SLICES && partition < 4)) begin
              model_register[partition][offset[3:0]] = data;
            end
          end
        end else begin
          read = model_register[int'(target)][offset[3:0]];
        end
      end else if (offset == OFFSET_READ_ONLY && !write) begin
        error = 1'b0;
        read  = 32'hC0DE_0000 | 32'(target);
      end
    end else if (target == TARGET_TOP) begin
      case (offset)
        12'h000: begin
          error = write;
          read  = write ? 32'd0 : DESIGN_ID;
        end
        12'h001: begin
          error = 1'b0;
          if (write) begin
            model_scratch = data;
          end else begin
            read = model_scratch;
          end
        end
        12'h002: begin
          error = write;
          read  = write ? 32'd0 : {26'd0, queue_count};
        end
        default: ;
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring host: transmitter
  // --------------------------------------------------------------------------

  logic [RING_W-1:0] send_words   [$];
  int                send_lengths [$];
  int                send_gaps    [$];
  int                words_left = 0;
  int                gap_left   = 0;
  int                gap_after  = 0;

  always @(posedge ring_clk) begin
    if (words_left == 0 && gap_left == 0 && send_lengths.size() > 0) begin
      words_left = send_lengths.pop_front();
      gap_after  = send_gaps.pop_front();
    end
    if (words_left > 0) begin
      ring_in_frame <= 1'b1;
      ring_in_data  <= send_words.pop_front();
      words_left--;
      if (words_left == 0) begin
        gap_left = gap_after;
      end
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data  <= 16'($urandom);
      if (gap_left > 0) begin
        gap_left--;
      end
    end
  end

  function automatic bit sending();
    return (send_lengths.size() > 0) || words_left > 0 || gap_left > 0;
  endfunction

  task automatic queue_frame(input logic [RING_W-1:0] words [$], input int gap);
    foreach (words[index]) begin
      send_words.push_back(words[index]);
    end
    send_lengths.push_back(words.size());
    send_gaps.push_back(gap < 1 ? 1 : gap);
  endtask

  // --------------------------------------------------------------------------
  // Ring host: requests and expectations
  // --------------------------------------------------------------------------

  int          expect_kind   [256];
  logic        expect_error  [256];
  logic [31:0] expect_read   [256];
  bit          open          [256];
  int          open_count = 0;
  logic [7:0]  next_tag   = 8'd0;
  int          answered   = 0;
  int          answer_index [256];

  logic [RING_W-1:0] forward_expected [$];
  int                forward_lengths  [$];
  int                forwarded = 0;

  function automatic logic [7:0] allocate_tag();
    while (open[next_tag]) begin
      next_tag++;
    end
    next_tag++;
    return next_tag - 8'd1;
  endfunction

  // Queues one frame for this node and returns its tag. Writes change the
  // model only when the request is expected to be served.
  task automatic request(input logic write, input logic [15:0] address,
                         input logic [31:0] data, input int kind,
                         input int gap, output logic [7:0] tag);
    logic [RING_W-1:0] words [$];
    logic              error;
    logic [31:0]       read;
    tag = allocate_tag();
    if (kind == EXPECT_EXACT || kind == EXPECT_ERROR_OR_EXACT || kind == EXPECT_ANY) begin
      predict(write, address, data, error, read);
    end else begin
      error = 1'b1;
      read  = '0;
    end
    expect_kind[tag]  = kind;
    expect_error[tag] = error;
    expect_read[tag]  = read;
    open[tag]         = 1'b1;
    open_count++;
    words.push_back({write ? RING_WRITE : RING_READ, RING_NODE, tag});
    words.push_back(address);
    if (write) begin
      words.push_back(data[31:16]);
      words.push_back(data[15:0]);
    end
    queue_frame(words, gap);
  endtask

  // Malformed frame for this node: any type and length
  task automatic raw_request(input logic [1:0] kind_field, input int length,
                             input int kind, input int gap, output logic [7:0] tag);
    logic [RING_W-1:0] words [$];
    tag = allocate_tag();
    expect_kind[tag]  = kind;
    expect_error[tag] = 1'b1;
    expect_read[tag]  = '0;
    open[tag]         = 1'b1;
    open_count++;
    // A valid address and data, so a wrongly accepted frame would succeed
    words.push_back({kind_field, RING_NODE, tag});
    for (int index = 1; index < length; index++) begin
      words.push_back((index == 1) ? 16'h5001 : 16'($urandom));
    end
    queue_frame(words, gap);
  endtask

  // Frame of another node, expected back unchanged when the ring side runs
  task automatic foreign_frame(input int length, input int gap, input bit expected);
    logic [RING_W-1:0] words [$];
    logic [5:0]        node;
    logic [1:0]        kind_field;
    node       = 6'($urandom_range(0, 62));
    node       = (node >= RING_NODE) ? node + 6'd1 : node;
    kind_field = 2'($urandom_range(0, 3));

    // A response frame naming this node is passed on. Lengths other than 4
    // keep it apart from the hub's own responses at the receiver.
    if (length != 4 && $urandom_range(0, 3) == 0) begin
      node       = RING_NODE;
      kind_field = RING_RESPONSE;
    end
    words.push_back({kind_field, node, 8'($urandom)});
    for (int index = 1; index < length; index++) begin
      words.push_back(16'($urandom));
    end
    if (expected) begin
      foreach (words[index]) begin
        forward_expected.push_back(words[index]);
      end
      forward_lengths.push_back(length);
    end
    queue_frame(words, gap);
  endtask

  task automatic retire_open();
    for (int tag = 0; tag < 256; tag++) begin
      if (open[tag]) begin
        if (expect_kind[tag] != EXPECT_NONE && expect_kind[tag] != EXPECT_ERROR_OR_NONE &&
            expect_kind[tag] != EXPECT_ANY) begin
          fail($sformatf("no response for tag %0d", tag));
        end
        open[tag] = 1'b0;
      end
    end
    open_count = 0;
  endtask

  // --------------------------------------------------------------------------
  // Ring host: receiver
  // --------------------------------------------------------------------------

  logic [RING_W-1:0] receive_words [$];
  bit                receive_cut = 1'b0;
  int                cut_frames  = 0;

  task automatic take_response(input logic [RING_W-1:0] words [$]);
    logic [7:0]  tag;
    logic        error;
    logic [31:0] read;
    bit          exact;
    bit          refused;
    tag     = words[0][7:0];
    error   = words[1][0];
    read    = {words[2], words[3]};
    exact   = (error == expect_error[tag]) && (read == expect_read[tag]);
    refused = error && (read == 32'd0);
    if (words[1][15:1] != '0) begin
      fail($sformatf("tag %0d: status word 0x%04h", tag, words[1]));
    end
    if (!open[tag]) begin
      fail($sformatf("response for tag %0d, which is not open", tag));
      return;
    end
    case (expect_kind[tag])
      EXPECT_EXACT: begin
        if (!exact) begin
          fail($sformatf("tag %0d: error %0d read 0x%08h, expected error %0d read 0x%08h",
                         tag, error, read, expect_error[tag], expect_read[tag]));
        end
      end
      EXPECT_ERROR, EXPECT_ERROR_OR_NONE: begin
        if (!refused) begin
          fail($sformatf("tag %0d: error %0d read 0x%08h, expected an error", tag, error, read));
        end
      end
      EXPECT_NONE: begin
        fail($sformatf("tag %0d: answered, but it was to be discarded", tag));
      end
      default: begin
        if (!exact && !refused) begin
          fail($sformatf("tag %0d: error %0d read 0x%08h, expected error or 0x%08h",
                         tag, error, read, expect_read[tag]));
        end
      end
    endcase
    answer_index[tag] = answered;
    open[tag]         = 1'b0;
    open_count--;
    answered++;
  endtask

  task automatic take_forwarded(input logic [RING_W-1:0] words [$]);
    int length;
    if (forward_lengths.size() == 0) begin
      fail($sformatf("unexpected frame of %0d words, first 0x%04h", words.size(), words[0]));
      return;
    end
    length = forward_lengths.pop_front();
    if (length != words.size()) begin
      fail($sformatf("forwarded frame of %0d words, expected %0d", words.size(), length));
    end
    for (int index = 0; index < length; index++) begin
      logic [RING_W-1:0] word;
      word = forward_expected.pop_front();
      if (index < words.size() && words[index] != word) begin
        fail($sformatf("forwarded word %0d is 0x%04h, expected 0x%04h", index, words[index], word));
      end
    end
    forwarded++;
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_side_rst_n) begin
      receive_cut = receive_words.size() > 0 || ring_out_frame;
    end
    if (ring_out_frame) begin
      receive_words.push_back(ring_out_data);
    end else if (receive_words.size() > 0) begin
      if (receive_cut) begin
        cut_frames++;
      end else if (receive_words.size() == 4 && receive_words[0][15:14] == RING_RESPONSE &&
                   receive_words[0][13:8] == RING_NODE) begin
        take_response(receive_words);
      end else begin
        take_forwarded(receive_words);
      end
      receive_words.delete();
      receive_cut = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks inside the hub
  // --------------------------------------------------------------------------

  // Pointer changes are one bit at a time, including the clearing steps
  logic [2:0] request_write_before;
  logic [2:0] request_read_before;
  logic [2:0] response_write_before;
  logic [2:0] response_read_before;

  function automatic void check_step(input logic [2:0] previous, input logic [2:0] current,
                                     input string name);
    if (!$isunknown(previous) && !$isunknown(current) && $countones(previous ^ current) > 1) begin
      fail($sformatf("%s pointer jumped from %03b to %03b", name, previous, current));
    end
  endfunction

  always @(posedge ring_clk) begin
    if (armed) begin
      check_step(request_write_before, u_hub.u_request_fifo.write_gray, "request write");
      check_step(response_read_before, u_hub.u_response_fifo.read_gray, "response read");
    end
    request_write_before <= u_hub.u_request_fifo.write_gray;
    response_read_before <= u_hub.u_response_fifo.read_gray;
  end

  always @(posedge clk) begin
    if (armed) begin
      check_step(request_read_before, u_hub.u_request_fifo.read_gray, "request read");
      check_step(response_write_before, u_hub.u_response_fifo.write_gray, "response write");
    end
    request_read_before  <= u_hub.u_request_fifo.read_gray;
    response_write_before <= u_hub.u_response_fifo.write_gray;
  end

  // Every entry read from a crossing FIFO is the oldest live entry written.
  // Entries still held when the writing side starts clearing are dead, and
  // reading one of them later is a replay.
  logic [48:0] request_model  [$];
  logic [32:0] response_model [$];
  int          request_peak  = 0;
  int          response_peak = 0;

  always @(posedge ring_clk) begin
    if (!armed) begin
      request_model.delete();
    end
    if (u_hub.u_ring_link.state != 2'd1 && u_hub.u_ring_link.state_next == 2'd1) begin
      request_model.delete();
    end
    if (armed && u_hub.u_request_fifo.write_enable) begin
      request_model.push_back(u_hub.u_request_fifo.write_data);
      if (request_model.size() > 4) begin
        fail("request FIFO written while full");
      end
      request_peak = (request_model.size() > request_peak) ? request_model.size() : request_peak;
    end
    if (armed && u_hub.u_response_fifo.read_enable) begin
      if (response_model.size() == 0) begin
        fail("response FIFO read a dead or unwritten entry");
      end else if (response_model.pop_front() != u_hub.u_response_fifo.read_data) begin
        fail("response FIFO read out of order");
      end
    end
  end

  always @(posedge clk) begin
    if (!armed) begin
      response_model.delete();
    end
    if (u_hub.u_core_link.state != 2'd1 && u_hub.u_core_link.state_next == 2'd1) begin
      response_model.delete();
    end
    if (armed && u_hub.u_response_fifo.write_enable) begin
      response_model.push_back(u_hub.u_response_fifo.write_data);
      if (response_model.size() > 4) begin
        fail("response FIFO written while full");
      end
      response_peak = (response_model.size() > response_peak) ? response_model.size() : response_peak;
    end
    if (armed && u_hub.u_request_fifo.read_enable) begin
      if (request_model.size() == 0) begin
        fail("request FIFO read a dead or unwritten entry");
      end else if (request_model.pop_front() != u_hub.u_request_fifo.read_data) begin
        fail("request FIFO read out of order");
      end
    end
  end

  // Ring side: forwarding buffer, idle output in reset, overlap coverage
  bit ring_side_was_reset = 1'b0;
  bit orphan_seen         = 1'b0;
  int forward_peak        = 0;
  int overlap_cycles      = 0;

  always @(posedge ring_clk) begin
    if (ring_side_was_reset && ring_out_frame) begin
      fail("ring_out framed while the ring side is in reset");
    end
    ring_side_was_reset <= !ring_side_rst_n;
    if (armed) begin
      if (u_hub.u_port.u_forward.count == 4'd8 && u_hub.u_port.forward_push &&
          !u_hub.u_port.forward_pop) begin
        fail("forwarding buffer overflow");
      end
      if (int'(u_hub.u_port.u_forward.count) > forward_peak) begin
        forward_peak = int'(u_hub.u_port.u_forward.count);
      end
      if (u_hub.u_port.response_valid && u_hub.u_port.pending_count == 3'd0 && !orphan_seen) begin
        fail("response waiting with no unanswered request");
      end
      orphan_seen <= u_hub.u_port.response_valid && u_hub.u_port.pending_count == 3'd0;
      if (u_hub.u_port.send_mode == 2'd2 && u_hub.u_port.forward_push) begin
        overlap_cycles++;
      end
    end
  end

  // Ring cycle at which both sides of the crossing last started running
  bit crossing_ran     = 1'b0;
  int crossing_started = 0;

  always @(posedge ring_clk) begin
    if (u_hub.ring_run && u_hub.core_run && !crossing_ran) begin
      crossing_started = ring_cycle;
    end
    crossing_ran <= u_hub.ring_run && u_hub.core_run;
  end

  // --------------------------------------------------------------------------
  // Sequence helpers
  // --------------------------------------------------------------------------

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_room(input int limit);
    while (open_count >= limit) begin
      @(posedge ring_clk);
    end
  endtask

  // Waits until every expected response is in and the line is quiet
  task automatic settle();
    int waited;
    waited = 0;
    while ((sending() || open_count > 0 || forward_lengths.size() > 0) &&
           waited < SETTLE_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_cycles(8);
    retire_open();
    if (forward_lengths.size() > 0) begin
      fail($sformatf("%0d forwarded frames missing", forward_lengths.size()));
      forward_lengths.delete();
      forward_expected.delete();
    end
  endtask

  function automatic int request_pointer();
    return int'(u_hub.u_request_fifo.write_binary);
  endfunction

  // Completed top-register reads move both FIFOs by one entry each
  task automatic move_pointers_to(input int target);
    logic [7:0] tag;
    int         guard;
    guard = 0;
    while (request_pointer() != target && guard < 8) begin
      request(1'b0, 16'h5001, '0, EXPECT_EXACT, 1, tag);
      settle();
      guard++;
    end
    if (request_pointer() != target) begin
      fail($sformatf("request pointer stuck at %0d", request_pointer()));
    end
  endtask

  // Reads SCRATCH in the first ring cycle after a reset ends, and again in
  // the first ring cycle in which the crossing runs, when the answer must be
  // correct. Returns ring cycles from the release to that answer.
  task automatic access_after_reset(input int first_kind, input string name,
                                    output int latency);
    logic [7:0] tag;
    int         start;
    int         waited;
    start   = ring_cycle;
    latency = -1;
    request(1'b0, 16'h5001, '0, first_kind, 1, tag);

    // A short pulse can still be on its way through the reset distribution
    waited = 0;
    while (u_hub.ring_run && u_hub.core_run && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (u_hub.ring_run && u_hub.core_run) begin
      fail("crossing did not stop");
    end

    waited = 0;
    while (!(u_hub.ring_run && u_hub.core_run) && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!(u_hub.ring_run && u_hub.core_run)) begin
      fail("crossing did not restart");
    end

    request(1'b0, 16'h5001, '0, EXPECT_EXACT, 1, tag);
    waited = 0;
    while (open[tag] && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (open[tag]) begin
      fail("no answer after the crossing restarted");
    end else begin
      latency = ring_cycle - start;
    end
    $display("ring_tb: %s, crossing running %0d and correct answer %0d ring cycles after release",
             name, crossing_started - start, latency);
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  task automatic registers_back_to_back();
    logic [7:0]  tag;
    logic [15:0] address;
    int          errors_before;
    errors_before = errors;

    // Top registers and decode errors
    request(1'b0, 16'h5000, '0, EXPECT_EXACT, 1, tag);
    request(1'b1, 16'h5001, 32'h1234_5678, EXPECT_EXACT, 1, tag);
    request(1'b0, 16'h5001, '0, EXPECT_EXACT, 1, tag);
    request(1'b0, 16'h5002, '0, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b1, 16'h5000, 32'h1, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b1, 16'h5002, 32'h1, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b0, 16'h5003, '0, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b0, 16'h6000, '0, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b0, 16'h8000, '0, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b1, 16'hF000, 32'h1, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b1, 16'h7001, 32'h0BAD_7001, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b1, 16'hF001, 32'h0BAD_F001, EXPECT_EXACT, 1, tag);
    wait_room(4);
    request(1'b0, 16'h5001, '0, EXPECT_EXACT, 1, tag);

    // Partitions, broadcast, read-only and unknown offsets
    for (int partition = 0; partition < 5; partition++) begin
      wait_room(4);
      request(1'b1, {4'(partition), 12'h003}, 32'hBEEF_0000 | 32'(partition), EXPECT_EXACT, 1, tag);
      wait_room(4);
      request(1'b0, {4'(partition), 12'h003}, '0, EXPECT_EXACT, 1, tag);
      wait_room(4);
      request(1'b0, {4'(partition), OFFSET_READ_ONLY}, '0, EXPECT_EXACT, 1, tag);
      wait_room(4);
      request(1'b1, {4'(partition), OFFSET_READ_ONLY}, 32'h5, EXPECT_EXACT, 1, tag);
      wait_room(4);
      request(1'b0, {4'(partition), 12'h200}, '0, EXPECT_EXACT, 1, tag);
    end
    wait_room(4);
    request(1'b1, {TARGET_ALL_SLICES, 12'h007}, 32'hCAFE_F00D, EXPECT_EXACT, 1, tag);
    for (int partition = 0; partition < 5; partition++) begin
      wait_room(4);
      request(1'b0, {4'(partition), 12'h007}, '0, EXPECT_EXACT, 1, tag);
    end

    // Time-out at a partition that never answers
    wait_room(4);
    request(1'b0, {4'd2, OFFSET_SILENT}, '0, EXPECT_EXACT, 1, tag);

    // Unknown type and wrong lengths
    wait_room(4);
    raw_request(2'd0, 2, EXPECT_ERROR, 1, tag);
    wait_room(4);
    raw_request(RING_READ, 1, EXPECT_ERROR, 1, tag);
    wait_room(4);
    raw_request(RING_READ, 3, EXPECT_ERROR, 1, tag);
    wait_room(4);
    raw_request(RING_WRITE, 2, EXPECT_ERROR, 1, tag);
    wait_room(4);
    raw_request(RING_WRITE, 6, EXPECT_ERROR, 1, tag);

    // Random reads and writes, up to four unanswered
    for (int index = 0; index < 48; index++) begin
      wait_room(4);
      address = {4'($urandom_range(0, 4)), 8'd0, 4'($urandom_range(0, 15))};
      if ($urandom_range(0, 3) == 0) begin
        address = 16'h5001;
      end
      request(1'($urandom), address, $urandom, EXPECT_EXACT, 1, tag);
    end
    settle();
    conclude("back-to-back reads and writes", errors_before);
  endtask

  task automatic forwarding_during_responses();
    logic [7:0] tag;
    int         errors_before;
    int         overlap_before;
    errors_before  = errors;
    overlap_before = overlap_cycles;
    for (int index = 0; index < 60; index++) begin
      wait_room(4);
      if ($urandom_range(0, 1) == 0) begin
        request(1'b0, 16'h5001, '0, EXPECT_EXACT, 1, tag);
      end else begin
        request(1'b1, {4'($urandom_range(0, 4)), 12'h00A}, $urandom, EXPECT_EXACT, 1, tag);
      end
      foreign_frame($urandom_range(1, 8), $urandom_range(1, 3), 1'b1);
      foreign_frame($urandom_range(1, 3), $urandom_range(1, 6), 1'b1);
    end
    settle();

    // Long frames timed against the moment a response becomes ready, to fill
    // the forwarding buffer as far as a single response can
    for (int delay = 0; delay < 12; delay++) begin
      request(1'b0, 16'h5001, '0, EXPECT_EXACT, 1, tag);
      while (!u_hub.u_response_fifo.write_enable) begin
        @(posedge clk);
      end
      repeat (delay / 3) @(posedge ring_clk);
      #((delay % 3) * 1300);
      foreign_frame(8, 1, 1'b1);
      foreign_frame(8, 1, 1'b1);
      settle();
    end
    if (overlap_cycles == overlap_before) begin
      fail("no frame arrived while a response was sent");
    end
    $display("ring_tb: %0d cycles of frames arriving during responses, buffer peak %0d words",
             overlap_cycles - overlap_before, forward_peak);
    conclude("forwarding during responses", errors_before);
  endtask

  task automatic fifth_request();
    logic [7:0] tag;
    logic [7:0] fifth;
    int         errors_before;
    errors_before = errors;
    for (int index = 0; index < 4; index++) begin
      request(1'b0, {4'd1, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, tag);
    end
    request(1'b0, 16'h5000, '0, EXPECT_ERROR, 1, fifth);
    settle();

    // The refusal must overtake the fourth request, which waits behind three
    // time-outs
    if (answer_index[fifth] > answer_index[tag]) begin
      fail("the refused fifth request was not answered before the fourth");
    end
    conclude("fifth unanswered request", errors_before);

    // Burst of bad frames beyond the four waiting error responses
    errors_before = errors;
    for (int index = 0; index < 4; index++) begin
      request(1'b0, {4'd3, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, tag);
    end
    for (int index = 0; index < 16; index++) begin
      raw_request(2'd0, 1, EXPECT_ERROR_OR_NONE, 1, tag);
    end
    answered = 0;
    settle();
    $display("ring_tb: burst of 16 bad frames and 4 slow reads, %0d answered", answered);
    if (answered >= 20 || answered < 8) begin
      fail("burst was not limited by the waiting error responses");
    end
    conclude("error responses beyond the waiting limit", errors_before);
  endtask

  // A bad frame among reads that keep four requests unanswered, the bad
  // frame one of them. Read responses are ready almost all the time, and the
  // error response must still leave ahead of those that became ready after
  // it.
  task automatic bad_frame_among_reads(input logic [1:0] kind_field, input int length,
                                       input string name);
    logic [7:0] tag;
    logic [7:0] bad;
    int         errors_before;
    int         answered_before;
    int         ahead;
    errors_before = errors;
    for (int index = 0; index < 3; index++) begin
      request(1'b0, 16'h5000, '0, EXPECT_EXACT, 1, tag);
    end
    answered_before = answered;
    raw_request(kind_field, length, EXPECT_ERROR, 1, bad);
    answer_index[bad] = -1;
    while (answered - answered_before < READS_AROUND_BAD) begin
      wait_room(4);
      request(1'b0, 16'h5000, '0, EXPECT_EXACT, 1, tag);
    end
    settle();

    // An error response that never came has failed in settle
    ahead = answer_index[bad] - answered_before;
    if (answer_index[bad] >= 0) begin
      if (ahead > BAD_RESPONSE_BOUND) begin
        fail($sformatf("%s: error response came after %0d other responses", name, ahead));
      end
      $display("ring_tb: %s among reads, %0d responses ahead of its error response", name, ahead);
    end
    conclude($sformatf("%s among reads", name), errors_before);
  endtask

  task automatic late_answer();
    logic [7:0] tag;
    int         errors_before;
    int         late_before;
    errors_before = errors;
    for (int partition = 0; partition < 5; partition++) begin
      late_before = late_answers;
      request(1'b0, {4'(partition), OFFSET_LATE}, '0, EXPECT_ERROR, 1, tag);
      request(1'b0, {4'(partition), 12'h007}, '0, EXPECT_EXACT, 1, tag);
      settle();
      if (late_answers == late_before) begin
        fail("late answer was not given");
      end
    end
    conclude("late answer after a time-out", errors_before);
  endtask

  // With nothing else on the ring, the abandoned requests must be answered
  // while rst_n is still asserted.
  task automatic main_reset_held();
    logic [7:0] first;
    logic [7:0] second;
    int         errors_before;
    int         held;
    errors_before = errors;
    request(1'b0, {4'd1, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, first);
    request(1'b0, {4'd4, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, second);
    while (request_pointer() == 0 || sending()) begin
      @(posedge ring_clk);
    end
    rst_n = 1'b0;
    model_reset();
    held = 0;
    while ((open[first] || open[second]) && held < 4 * MAIN_RESET_MIN) begin
      @(posedge clk);
      held++;
    end
    if (open[first] || open[second]) begin
      fail("abandoned requests not answered during rst_n");
    end
    $display("ring_tb: abandoned requests answered %0d clk cycles into rst_n", held);
    repeat (MAIN_RESET_MIN) @(posedge clk);
    rst_n = 1'b1;
    ring_cycles(40);
    settle();
    conclude("rst_n alone answers abandoned requests during the reset", errors_before);
  endtask

  // Traffic of other nodes keeps the line busy from rst_n until well after
  // the crossing restarts, so the error responses of the abandoned requests
  // are still waiting when new requests are accepted.
  task automatic main_reset_under_traffic();
    logic [7:0] tag;
    int         errors_before;
    errors_before = errors;
    request(1'b0, {4'd2, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, tag);
    request(1'b0, {4'd3, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, tag);
    request(1'b0, {4'd4, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, tag);
    ring_cycles(12);
    rst_n = 1'b0;
    model_reset();
    for (int index = 0; index < 12; index++) begin
      foreign_frame(8, 1, 1'b1);
    end
    repeat (MAIN_RESET_MIN) @(posedge clk);
    rst_n = 1'b1;
    request(1'b0, 16'h5001, '0, EXPECT_ERROR_OR_EXACT, 1, tag);
    for (int index = 0; index < 6; index++) begin
      foreign_frame(8, 1, 1'b1);
    end
    request(1'b0, {4'd1, 12'h004}, '0, EXPECT_ERROR_OR_EXACT, 1, tag);
    request(1'b1, 16'h5001, 32'h7777_0001, EXPECT_ERROR_OR_EXACT, 1, tag);
    for (int index = 0; index < 4; index++) begin
      foreign_frame(8, 1, 1'b1);
    end
    settle();
    request(1'b0, 16'h5001, '0, EXPECT_EXACT, 1, tag);
    settle();
    conclude("rst_n alone with error responses held back by traffic", errors_before);
  endtask

  // Pulses far below the minimum reset length. Only safety is checked here:
  // no replay, no wrong answer, and correct answers again afterwards.
  task automatic short_pulses(input int pointer);
    logic [7:0] tag;
    int         errors_before;
    int         latency;
    errors_before = errors;

    // rst_n with the crossing idle
    move_pointers_to(pointer);
    #(CLK_HALF / 2);
    rst_n = 1'b0;
    model_reset();
    @(posedge clk);
    #(CLK_HALF / 3);
    rst_n = 1'b1;
    access_after_reset(EXPECT_ANY, $sformatf("short rst_n pulse, pointer %0d", pointer), latency);
    settle();

    // ring_rst_n with an access in flight at a partition
    move_pointers_to(pointer);
    request(1'b0, {4'd0, OFFSET_SILENT}, '0, EXPECT_ERROR_OR_NONE, 1, tag);
    ring_cycles(6);
    #(RING_HALF / 3);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #(RING_HALF / 3);
    ring_rst_n = 1'b1;
    access_after_reset(EXPECT_ANY, $sformatf("short ring_rst_n pulse, pointer %0d", pointer), latency);
    request(1'b0, {4'd1, 12'h005}, '0, EXPECT_EXACT, 1, tag);
    request(1'b0, 16'h5002, '0, EXPECT_EXACT, 1, tag);
    settle();
    conclude($sformatf("short reset pulses, pointer %0d", pointer), errors_before);
  endtask

  // One-cycle ring_rst_n pulses at several delays after a partition access
  // was taken, so that some restarts of the crossing come before the access
  // has timed out.
  task automatic ring_pulse_during_access();
    logic [7:0] tag;
    int         errors_before;
    int         latency;
    errors_before = errors;
    for (int delay = 0; delay < 12; delay++) begin
      request(1'b0, {4'd0, OFFSET_SILENT}, '0, EXPECT_ERROR_OR_NONE, 1, tag);
      while (!u_hub.u_request_fifo.write_enable) begin
        @(posedge ring_clk);
      end
      repeat (delay / 2) @(posedge ring_clk);
      #((delay % 2) * RING_HALF + 100);
      ring_rst_n = 1'b0;
      @(posedge ring_clk);
      #(RING_HALF / 3);
      ring_rst_n = 1'b1;
      access_after_reset(EXPECT_ANY, $sformatf("ring_rst_n pulse %0d half cycles after a request", delay), latency);
      request(1'b0, {4'd2, 12'h006}, '0, EXPECT_EXACT, 1, tag);
      request(1'b0, {4'd4, 12'h001}, '0, EXPECT_EXACT, 1, tag);
      settle();
    end
    conclude("ring_rst_n pulses during a partition access", errors_before);
  endtask

  task automatic main_reset_alone(input int pointer);
    logic [7:0] tag;
    int         errors_before;
    int         latency;
    errors_before = errors;

    move_pointers_to((pointer + 6) % 8);
    request(1'b0, {4'd1, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, tag);
    request(1'b0, {4'd0, OFFSET_SILENT}, '0, EXPECT_ERROR, 1, tag);
    while (request_pointer() != pointer) begin
      @(posedge ring_clk);
    end
    ring_cycles(2);
    $display("ring_tb: rst_n with request pointers %0d/%0d and response pointers %0d/%0d",
             u_hub.u_request_fifo.write_binary, u_hub.u_request_fifo.read_binary,
             u_hub.u_response_fifo.write_binary, u_hub.u_response_fifo.read_binary);

    #(CLK_HALF / 2);
    rst_n = 1'b0;
    model_reset();
    ring_cycles(2);
    foreign_frame(5, 1, 1'b1);
    request(1'b0, {4'd4, 12'h001}, '0, EXPECT_ERROR, 1, tag);
    request(1'b1, {4'd2, 12'h002}, 32'h0BAD_0BAD, EXPECT_ERROR, 1, tag);
    foreign_frame(2, 1, 1'b1);
    repeat (MAIN_RESET_MIN) @(posedge clk);
    #(CLK_HALF / 3);
    rst_n = 1'b1;

    access_after_reset(EXPECT_ERROR_OR_EXACT, $sformatf("rst_n alone, pointer %0d", pointer), latency);
    request(1'b0, {4'd2, 12'h002}, '0, EXPECT_EXACT, 1, tag);
    request(1'b1, {4'd0, 12'h00C}, 32'h600D_0000 | 32'(pointer), EXPECT_EXACT, 1, tag);
    request(1'b0, {4'd0, 12'h00C}, '0, EXPECT_EXACT, 1, tag);
    settle();
    conclude($sformatf("rst_n alone, request pointer %0d", pointer), errors_before);
  endtask

  task automatic ring_reset_alone(input int pointer);
    logic [7:0] tag;
    int         errors_before;
    int         latency;
    errors_before = errors;

    move_pointers_to((pointer + 6) % 8);
    request(1'b0, {4'd1, OFFSET_SILENT}, '0, EXPECT_NONE, 1, tag);
    request(1'b0, {4'd3, OFFSET_SILENT}, '0, EXPECT_NONE, 1, tag);
    while (request_pointer() != pointer) begin
      @(posedge ring_clk);
    end
    ring_cycles(2);
    $display("ring_tb: ring_rst_n with request pointers %0d/%0d and response pointers %0d/%0d",
             u_hub.u_request_fifo.write_binary, u_hub.u_request_fifo.read_binary,
             u_hub.u_response_fifo.write_binary, u_hub.u_response_fifo.read_binary);

    #(RING_HALF / 3);
    ring_rst_n = 1'b0;
    foreign_frame(3, 1, 1'b0);
    request(1'b0, 16'h5001, '0, EXPECT_NONE, 1, tag);
    foreign_frame(6, 1, 1'b0);
    repeat (RING_RESET_MIN) @(posedge ring_clk);
    while (sending()) begin
      @(posedge ring_clk);
    end
    #(RING_HALF / 2);
    ring_rst_n = 1'b1;

    access_after_reset(EXPECT_ANY, $sformatf("ring_rst_n alone, pointer %0d", pointer), latency);
    request(1'b1, {4'd3, 12'h00E}, 32'h0DD0_0000 | 32'(pointer), EXPECT_EXACT, 1, tag);
    request(1'b0, {4'd3, 12'h00E}, '0, EXPECT_EXACT, 1, tag);
    foreign_frame(4, 1, 1'b1);
    settle();
    conclude($sformatf("ring_rst_n alone, request pointer %0d", pointer), errors_before);
  endtask

  task automatic both_resets();
    logic [7:0] tag;
    int         errors_before;
    int         latency;
    errors_before = errors;
    request(1'b0, {4'd0, OFFSET_SILENT}, '0, EXPECT_ERROR_OR_NONE, 1, tag);
    request(1'b0, {4'd4, OFFSET_SILENT}, '0, EXPECT_ERROR_OR_NONE, 1, tag);
    ring_cycles(8);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    model_reset();
    repeat (RING_RESET_MIN) @(posedge ring_clk);
    #(RING_HALF / 2);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    access_after_reset(EXPECT_ANY, "both resets", latency);
    settle();
    conclude("both resets together", errors_before);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    int latency;
    int errors_before;
    model_reset();
    for (int tag = 0; tag < 256; tag++) begin
      open[tag] = 1'b0;
    end

    ring_cycles(RING_RESET_MIN);
    armed      = 1'b1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    errors_before = errors;
    access_after_reset(EXPECT_ANY, "power-up", latency);
    settle();
    conclude("power-up", errors_before);

    registers_back_to_back();
    forwarding_during_responses();
    fifth_request();
    bad_frame_among_reads(2'd0, 2, "unknown type");
    bad_frame_among_reads(RING_READ, 1, "one-word read");
    bad_frame_among_reads(RING_WRITE, 3, "three-word write");
    late_answer();
    main_reset_alone(3);
    main_reset_alone(4);
    main_reset_alone(5);
    main_reset_alone(6);
    ring_reset_alone(3);
    ring_reset_alone(4);
    ring_reset_alone(5);
    ring_reset_alone(6);
    both_resets();
    main_reset_under_traffic();
    main_reset_held();
    short_pulses(3);
    short_pulses(4);
    ring_pulse_during_access();

    $display("ring_tb: %0d cfg beats at slice 0, %0d late answers, %0d forwarded frames, %0d frames cut by ring reset",
             cfg_beats, late_answers, forwarded, cut_frames);
    $display("ring_tb: FIFO peaks %0d requests, %0d responses", request_peak, response_peak);
    if (errors != 0 && failures == 0) begin
      failures++;
    end
    $display("ring_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ring_tb: failed");
    end
    $finish;
  end

  initial begin
    #(longint'(WATCHDOG_NS) * 1000);
    $display("ring_tb: 0 passed, 1 failed");
    $fatal(1, "ring_tb: watchdog");
  end

endmodule
