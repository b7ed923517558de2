// ============================================================================
// ring_bfm.sv
// Register ring master and ring output checker
// ============================================================================

`timescale 1ns/1ps

module ring_bfm
  import prach_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  output logic [RING_W-1:0] ring_in_data,
  output logic              ring_in_frame,
  input  logic [RING_W-1:0] ring_out_data,
  input  logic              ring_out_frame
);

  // ==========================================================================
  // Sizes and state
  // ==========================================================================

  localparam int MAX_REQUESTS  = 16384;
  localparam int MAX_FRAME     = 64;
  localparam int RESPONSE_WAIT = 2500;
  localparam int RESET_EDGES   = 4;
  localparam int LOST_AFTER    = 128;

  localparam logic [1:0] PENDING   = 2'd0;
  localparam logic [1:0] ANSWERED  = 2'd1;
  localparam logic [1:0] DISCARDED = 2'd2;

  localparam logic [1:0] WANT_NONE  = 2'd0;
  localparam logic [1:0] WANT_OK    = 2'd1;
  localparam logic [1:0] WANT_ERROR = 2'd2;
  localparam logic [1:0] WANT_LOST  = 2'd3;
  localparam int         WINDOW     = 4;

  // Requests, by sequence number
  logic [1:0]     state       [MAX_REQUESTS];
  logic [7:0]     req_tag     [MAX_REQUESTS];
  logic           req_write   [MAX_REQUESTS];
  logic [15:0]    req_address [MAX_REQUESTS];
  int unsigned    req_first   [MAX_REQUESTS];
  int unsigned    req_cycle   [MAX_REQUESTS];
  logic           rsp_error   [MAX_REQUESTS];
  logic [31:0]    rsp_data    [MAX_REQUESTS];
  bit             overtaken   [MAX_REQUESTS];
  logic [1:0]     want        [MAX_REQUESTS];
  logic [31:0]    want_data   [MAX_REQUESTS];
  logic [31:0]    want_mask   [MAX_REQUESTS];
  int unsigned    rsp_first   [MAX_REQUESTS];
  int unsigned    rsp_last    [MAX_REQUESTS];
  int             requests;
  int             order       [$];
  int             lost_watch  [$];
  int             tag_owner   [256];
  bit             tag_dead    [256];
  int             next_tag;

  // Transmit side
  logic [16:0]    tx_words    [$];
  int             tx_seq      [$];
  int unsigned    tx_start    [$];
  bit             tx_in_frame;
  int             gap_min;
  int             gap_max;
  int             gap_left;
  int             frames_sent;

  // Forwarded frames still to appear on ring_out
  logic [15:0]    fwd_words   [$];
  int             fwd_lengths [$];

  // Receive side
  logic [15:0]    rx_words    [MAX_FRAME];
  int             rx_length;
  int unsigned    rx_first;
  int unsigned    cycle;
  int unsigned    release_cycle;
  int             reset_edges;
  real            reset_ns;
  int             longest_answer;
  int             responses;
  int             forwarded;
  int             errors;
  real            last_activity_ns;
  bit             trace;
  string          step;

  initial begin
    ring_in_frame    = 1'b0;
    ring_in_data     = '0;
    requests         = 0;
    next_tag         = 0;
    gap_min          = 1;
    gap_max          = 1;
    gap_left         = 0;
    tx_in_frame      = 1'b0;
    frames_sent      = 0;
    rx_length        = 0;
    rx_first         = 0;
    cycle            = 0;
    release_cycle    = 0;
    reset_edges      = 0;
    reset_ns         = 0.0;
    longest_answer   = 0;
    responses        = 0;
    forwarded        = 0;
    errors           = 0;
    last_activity_ns = 0.0;
    trace            = $test$plusargs("ring_trace");
    step             = "start";
    for (int t = 0; t < 256; t++) begin
      tag_owner[t] = -1;
      tag_dead[t]  = 1'b0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: ring: %s (%s, ring cycle %0d, %0t)", message, step, cycle, $realtime);
    $error("ring: %s", message);
  endfunction

  // ==========================================================================
  // Ring clock process
  // ==========================================================================

  always @(posedge ring_clk) begin
    cycle = cycle + 1;
    receive_word();
    transmit_word();
    expire_lost();
  end

  // Requests in the hub are discarded without an answer by a ring reset, and
  // frames not yet forwarded are lost with them.
  always @(negedge ring_rst_n) begin
    reset_ns = $realtime;
    while (order.size() > 0) begin
      int seq;
      seq = order.pop_front();
      state[seq] = DISCARDED;
      tag_dead[req_tag[seq]] = 1'b1;
      tag_owner[req_tag[seq]] = -1;
    end
    tx_words.delete();
    tx_seq.delete();
    tx_start.delete();
    tx_in_frame = 1'b0;
    fwd_words.delete();
    fwd_lengths.delete();
    rx_length = 0;
  end

  // A word driven here is sampled by the hub at the next edge, cycle + 1.
  // A frame does not start before the edge that its issue asked for.
  task automatic transmit_word();
    logic [16:0] word;
    int          seq;
    if (gap_left > 0 || tx_words.size() == 0 || (!tx_in_frame && cycle + 1 < tx_start[0])) begin
      if (gap_left > 0)
        gap_left--;
      ring_in_frame <= 1'b0;
      ring_in_data  <= 16'($urandom);
    end else begin
      word = tx_words.pop_front();
      ring_in_frame <= 1'b1;
      ring_in_data  <= word[15:0];
      seq = tx_seq[0];
      if (!tx_in_frame && seq >= 0)
        req_first[seq] = cycle + 1;
      tx_in_frame = !word[16];
      if (word[16]) begin
        if (seq >= 0)
          req_cycle[seq] = cycle + 1;
        void'(tx_seq.pop_front());
        void'(tx_start.pop_front());
        frames_sent++;
        gap_left = gap_min + int'($urandom % unsigned'(gap_max - gap_min + 1));
      end
    end
  endtask

  // ring_out_frame must be low from the fourth ring_clk edge after ring_rst_n
  // falls. A value sampled at an edge was driven by the edge before, so the
  // check starts at the fifth. An edge at the instant of the assertion does
  // not count.
  task automatic receive_word();
    if (!ring_rst_n) begin
      if ($realtime > reset_ns)
        reset_edges++;
      if (trace)
        $display("ring: reset edge %0d, ring_out_frame %b", reset_edges, ring_out_frame);
      if (reset_edges > RESET_EDGES && ring_out_frame !== 1'b0)
        fail($sformatf("ring_out_frame is %b after %0d ring_clk edges of ring_rst_n",
                       ring_out_frame, reset_edges - 1));
      rx_length = 0;
    end else begin
      reset_edges = 0;
      if ($isunknown(ring_out_frame))
        fail("ring_out_frame is unknown");
      else if (ring_out_frame) begin
        if (rx_length == 0)
          rx_first = cycle;
        if (rx_length < MAX_FRAME)
          rx_words[rx_length] = ring_out_data;
        rx_length++;
      end else if (rx_length > 0) begin
        finish_frame();
        rx_length = 0;
      end
    end
  endtask

  // ==========================================================================
  // Frames on ring_out
  // ==========================================================================

  function automatic string access_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void finish_frame();
    last_activity_ns = $realtime;
    if (rx_words[0][15:14] == RING_RESPONSE && rx_words[0][13:8] == RING_NODE)
      take_response();
    else
      take_forwarded();
  endfunction

  function automatic void take_response();
    logic [7:0]  tag;
    logic        error;
    logic [31:0] data;
    int          seq;
    tag = rx_words[0][7:0];
    seq = tag_owner[tag];
    if (seq >= 0 && want[seq] == WANT_LOST) begin
      fail($sformatf("%s %h got a response, it must be discarded without one",
                     access_name(req_write[seq]), req_address[seq]));
      state[seq]     = ANSWERED;
      tag_owner[tag] = -1;
      return;
    end
    if (rx_length != 4) begin
      fail($sformatf("response frame for tag %0d has %0d words", tag, rx_length));
      return;
    end
    if (seq < 0) begin
      if (tag_dead[tag])
        fail($sformatf("response for tag %0d, whose request was discarded", tag));
      else
        fail($sformatf("response for tag %0d that has no request", tag));
      return;
    end
    error = rx_words[1][0];
    data  = {rx_words[2], rx_words[3]};
    if (trace)
      $display("ring: response %0d to %h sent at %0d, %s, words at %0d to %0d, %0d pending before it",
               seq, req_address[seq], req_cycle[seq], error ? "error" : "ok", rx_first, cycle - 1,
               order.size() - 1);
    if ((error || req_write[seq]) && data != 32'h0)
      fail($sformatf("response to %h carries data %h", req_address[seq], data));

    if (want[seq] == WANT_ERROR && !error)
      fail($sformatf("%s %h got an ok response, expected an error",
                     access_name(req_write[seq]), req_address[seq]));
    if (want[seq] == WANT_OK && error)
      fail($sformatf("%s %h got an error response", access_name(req_write[seq]),
                     req_address[seq]));
    if (want[seq] == WANT_OK && !error && !req_write[seq]
        && (data & want_mask[seq]) != (want_data[seq] & want_mask[seq]))
      fail($sformatf("read %h gave %h, expected %h under mask %h", req_address[seq], data,
                     want_data[seq], want_mask[seq]));

    // Responses leave in request order except for immediate errors, so a
    // request that an ok response overtakes must end with an error.
    if (overtaken[seq] && !error)
      fail($sformatf("ok response to request %0d (%h) came after a later request's ok response",
                     seq, req_address[seq]));
    foreach (order[i])
      if (order[i] == seq) begin
        order.delete(i);
        break;
      end else if (!error)
        overtaken[order[i]] = 1'b1;

    if (int'(rx_first - req_first[seq]) > longest_answer)
      longest_answer = int'(rx_first - req_first[seq]);
    state[seq]     = ANSWERED;
    rsp_error[seq] = error;
    rsp_data[seq]  = data;
    rsp_first[seq] = rx_first;
    rsp_last[seq]  = cycle - 1;
    tag_owner[tag] = -1;
    responses++;
  endfunction

  function automatic void take_forwarded();
    int  length;
    bit  same;
    if (fwd_lengths.size() == 0) begin
      fail($sformatf("frame of %0d words on ring_out (word 0 %h) was never sent to another node",
                     rx_length, rx_words[0]));
      return;
    end
    length = fwd_lengths.pop_front();
    same = (length == rx_length);
    for (int i = 0; i < length; i++) begin
      logic [15:0] word;
      word = fwd_words.pop_front();
      if (i >= rx_length || i >= MAX_FRAME || word != rx_words[i])
        same = 1'b0;
    end
    if (!same)
      fail($sformatf("forwarded frame changed: %0d words sent, %0d came out", length, rx_length));
    forwarded++;
  endfunction

  // ==========================================================================
  // Issue and await
  // ==========================================================================

  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (next_tag + i) % 256;
      if (tag_owner[t] < 0 && !tag_dead[t]) begin
        next_tag = (t + 1) % 256;
        return t;
      end
    end
    return -1;
  endfunction

  // A frame for this node gets a tag and waits for its response. Any other
  // frame must come back unchanged on ring_out.
  task automatic send_frame(input logic [15:0] words [MAX_FRAME], input int length,
                            output int seq, input int unsigned start = 0);
    logic [15:0] first;
    int          tag;
    first = words[0];
    seq   = -1;
    if (first[13:8] == RING_NODE && first[15:14] != RING_RESPONSE) begin
      tag = allocate_tag();
      if (tag < 0 || requests >= MAX_REQUESTS) begin
        fail("out of tags or request slots");
        return;
      end
      seq = requests++;
      first[7:0]       = 8'(tag);
      state[seq]       = PENDING;
      req_tag[seq]     = 8'(tag);
      req_write[seq]   = (first[15:14] != RING_READ);
      req_address[seq] = (length > 1) ? words[1] : 16'hFFFF;
      req_first[seq]   = 0;
      req_cycle[seq]   = 0;
      overtaken[seq]   = 1'b0;
      want[seq]        = WANT_NONE;
      tag_owner[tag]   = seq;
      order.push_back(seq);
    end else begin
      for (int i = 0; i < length; i++)
        fwd_words.push_back(words[i]);
      fwd_lengths.push_back(length);
    end
    for (int i = 0; i < length; i++)
      tx_words.push_back({(i == length - 1), (i == 0) ? first : words[i]});
    tx_seq.push_back(seq);
    tx_start.push_back(start);
  endtask

  // start, when given, is the earliest edge that may sample the first word
  task automatic issue(input logic write, input logic [15:0] address, input logic [31:0] data,
                       output int seq, input int unsigned start = 0);
    logic [15:0] words [MAX_FRAME];
    words[0] = {write ? RING_WRITE : RING_READ, RING_NODE, 8'h00};
    words[1] = address;
    words[2] = data[31:16];
    words[3] = data[15:0];
    send_frame(words, write ? 4 : 2, seq, start);
  endtask

  task automatic await(input int seq, output logic error, output logic [31:0] data);
    int waited;
    waited = 0;
    while (state[seq] == PENDING && waited < RESPONSE_WAIT) begin
      @(posedge ring_clk);
      waited++;
    end
    error = 1'b1;
    data  = '0;
    if (state[seq] == PENDING)
      fail($sformatf("no response to the request for %h", req_address[seq]));
    else if (state[seq] == DISCARDED)
      fail($sformatf("request for %h was discarded by a ring reset", req_address[seq]));
    else begin
      error = rsp_error[seq];
      data  = rsp_data[seq];
    end
  endtask

  // A request that the hub must discard leaves the order of answers at once.
  // The master's own time-out then declares it lost LOST_AFTER cycles after
  // its first word, and its tag is never reused, so an answer at any time
  // fails. The hub holds at most 4 requests and answers each within 64 clk
  // cycles (44 ring cycles for all 4), so 128 cycles leaves room for the
  // crossings and the response frames.
  function automatic void expect_lost(input int seq);
    want[seq] = WANT_LOST;
    lost_watch.push_back(seq);
    foreach (order[i])
      if (order[i] == seq) begin
        order.delete(i);
        break;
      end
  endfunction

  function automatic void expire_lost();
    while (lost_watch.size() > 0) begin
      int seq;
      seq = lost_watch[0];
      if (state[seq] == PENDING && (req_first[seq] == 0 || cycle < req_first[seq] + LOST_AFTER))
        break;
      if (state[seq] == PENDING) begin
        state[seq]              = DISCARDED;
        tag_dead[req_tag[seq]]  = 1'b1;
        tag_owner[req_tag[seq]] = -1;
      end
      void'(lost_watch.pop_front());
    end
  endfunction

  task automatic wait_lost();
    int waited;
    waited = 0;
    while (lost_watch.size() > 0 && waited < RESPONSE_WAIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (lost_watch.size() > 0)
      fail($sformatf("%0d discarded requests never reached the time-out", lost_watch.size()));
  endtask

  // Edges after a release are numbered from release_cycle + 1
  function automatic void mark_release();
    release_cycle = cycle;
  endfunction

  task automatic wait_window(input int limit);
    int waited;
    waited = 0;
    while (order.size() >= limit && waited < RESPONSE_WAIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (order.size() >= limit)
      fail($sformatf("%0d requests still unanswered", order.size()));
  endtask

  // Queue drained and sampled
  task automatic wait_sent();
    while (tx_words.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic wait_quiet();
    int waited;
    wait_sent();
    waited = 0;
    while ((order.size() > 0 || fwd_lengths.size() > 0) && waited < RESPONSE_WAIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (order.size() > 0)
      fail($sformatf("%0d requests never answered", order.size()));
    if (fwd_lengths.size() > 0)
      fail($sformatf("%0d frames for other nodes never came out", fwd_lengths.size()));
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic expect_error, output logic [31:0] read_data);
    int   seq;
    logic error;
    issue(write, address, data, seq);
    await(seq, error, read_data);
    if (error !== expect_error)
      fail($sformatf("%s %h: %s response, expected %s", access_name(write), address,
                     error ? "error" : "ok", expect_error ? "error" : "ok"));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, 1'b0, ignored);
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, 1'b1, ignored);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, 1'b0, data);
  endtask

  task automatic read_refused(input logic [15:0] address);
    logic [31:0] ignored;
    access(1'b0, address, 32'h0, 1'b1, ignored);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h gave %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // Posted accesses are checked when their responses arrive. Requests are
  // served in order, so a read posted after a write sees its value.
  task automatic post(input logic write, input logic [15:0] address, input logic [31:0] data,
                      input logic refused, input logic [31:0] expected, input logic [31:0] mask);
    int seq;
    wait_window(WINDOW);
    issue(write, address, data, seq);
    want[seq]      = refused ? WANT_ERROR : WANT_OK;
    want_data[seq] = expected;
    want_mask[seq] = mask;
  endtask

  task automatic post_write(input logic [15:0] address, input logic [31:0] data);
    post(1'b1, address, data, 1'b0, 32'h0, 32'h0);
  endtask

  task automatic post_write_refused(input logic [15:0] address, input logic [31:0] data);
    post(1'b1, address, data, 1'b1, 32'h0, 32'h0);
  endtask

  task automatic post_read(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask);
    post(1'b0, address, 32'h0, 1'b0, expected, mask);
  endtask

  task automatic post_read_refused(input logic [15:0] address);
    post(1'b0, address, 32'h0, 1'b1, 32'h0, 32'h0);
  endtask

  // ==========================================================================
  // Request bookkeeping for the tests
  // ==========================================================================

  // Unanswered as seen at ring_out
  function automatic int unanswered();
    return order.size() - ((rx_length > 0) ? 1 : 0);
  endfunction

  // The hub holds at most 4 unanswered requests. A request of the burst that
  // arrived while 4 were certainly unanswered must get an error response, and
  // one that arrived while fewer than 4 could be unanswered must be accepted.
  // The hub may decide a response up to 2 cycles before its first word is
  // sampled here, and a request counts from 1 cycle after its last word.
  task automatic check_request_limit(input int first, input int last, output int peak);
    peak = 0;
    for (int k = first; k <= last; k++) begin
      int surely;
      int possibly;
      surely   = 0;
      possibly = 0;
      for (int j = first; j < k; j++) begin
        if (rsp_error[j])
          continue;
        if (rsp_first[j] > req_cycle[k] + 3)
          surely++;
        if (rsp_last[j] >= req_cycle[k])
          possibly++;
      end
      if (surely > peak)
        peak = surely;
      if (surely >= 4 && !rsp_error[k])
        fail($sformatf("request %0d of the burst was accepted with %0d requests unanswered",
                       k - first, surely));
      if (possibly < 4 && rsp_error[k])
        fail($sformatf("request %0d of the burst was refused with at most %0d unanswered",
                       k - first, possibly));
    end
  endtask

endmodule
