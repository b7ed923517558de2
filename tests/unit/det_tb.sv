// ============================================================================
// det_tb.sv
// Detector unit test with four stand-in slices
// ============================================================================

module det_tb;
  import prach_pkg::*;

  // Edges from the detector's command register to each slice's input
  // register, and from each slice's sum register to the combiner, as in the
  // bus plan of the top
  localparam int CMD_DELAY [SLICES] = '{3, 3, 2, 1};
  localparam int SUM_DELAY [SLICES] = '{3, 2, 1, 1};
  localparam int RTT_EXPECTED [SLICES] = '{18, 17, 15, 14};
  localparam int CANCEL_EDGES  = 12;
  localparam int STREAM_EDGES  = 4;
  localparam int MAX_REPORTS   = 64;
  localparam int JITTER_SLICE  = 1;
  localparam int LABEL_SLICE   = 2;
  localparam int LABEL_BEAT    = 10;

  localparam logic [15:0] DETECTOR = 16'h4000;

  // Scenario, shared with the reference model
  localparam logic [1:0] FIRST_OCCASION   = 2'd0;
  localparam logic [3:0] FIRST_SLOT       = 4'd3;
  localparam logic [1:0] TIMEOUT_OCCASION = 2'd1;
  localparam logic [3:0] TIMEOUT_SLOT     = 4'd3;
  localparam int         MISSING_SLICE    = 2;
  localparam logic [1:0] SECOND_OCCASION  = 2'd2;
  localparam logic [3:0] TRAILING_SLOT    = 4'd5;
  localparam logic [3:0] NEWEST_SLOT      = 4'd9;
  localparam int         ERROR_SLICE      = 1;
  localparam logic [3:0] ORDER_SLOT       = 4'd4;
  localparam logic [1:0] PING_OCCASION    = 2'd3;
  localparam logic [3:0] PING_SLOT        = 4'd5;
  localparam int         PING_ROUNDS      = 36;
  localparam logic [1:0] RESTART_OCCASION = 2'd0;
  localparam logic [3:0] RESTART_SLOT     = 4'd14;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [SUM_BUS_W-1:0]  sum_data [SLICES];
  logic [CMD_BUS_W-1:0]  cmd_data;
  logic [CFG_BUS_W-1:0]  cfg_data = '0;
  logic [RSP_BUS_W-1:0]  rsp_data;
  logic                  rep_valid;
  logic [REPORT_W-1:0]   rep_data;
  logic                  rep_credit = 1'b0;
  logic [1:0]            scan_out;

  always #339 clk = !clk;

  prach_detector u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .sum0_data  (sum_data[0]),
    .sum1_data  (sum_data[1]),
    .sum2_data  (sum_data[2]),
    .sum3_data  (sum_data[3]),
    .cmd_data   (cmd_data),
    .cfg_data   (cfg_data),
    .rsp_data   (rsp_data),
    .rep_valid  (rep_valid),
    .rep_data   (rep_data),
    .rep_credit (rep_credit)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("MISS %s", what);
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  string       case_dir;
  logic [31:0] power [SLICES * OCCASIONS * BEAMS * BINS];
  logic [63:0] kernel [128];
  logic [31:0] settings [9];
  logic [47:0] expected [MAX_REPORTS];
  logic [31:0] expected_count [3];
  logic [5:0]  expected_releases [MAX_REPORTS];

  function automatic int power_index(int s, int o, int b, int k);
    return ((s * OCCASIONS + o) * BEAMS + b) * BINS + k;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR given");
    $readmemh({case_dir, "/profiles.hex"}, power);
    $readmemh({case_dir, "/kernel.hex"}, kernel);
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/expected_count.hex"}, expected_count);
    $readmemh({case_dir, "/releases.hex"}, expected_releases);
    // Unread entries are 0 in two-state simulators and X in four-state ones
    if ($isunknown(expected_count[0]) || expected_count[0] == 0 || expected_count[0] > MAX_REPORTS ||
        $isunknown(expected_count[1]) || expected_count[1] == 0 || expected_count[1] > MAX_REPORTS ||
        $isunknown(expected_count[2]) || expected_count[2] == 0 || expected_count[2] > expected_count[0] ||
        $isunknown(settings[8]) || settings[8] == 0 || $isunknown(kernel[42]) || kernel[42] == 0)
      $fatal(1, "case files in %s are missing or short", case_dir);
  end

  // ==========================================================================
  // Stand-in slices
  // ==========================================================================

  logic [CMD_BUS_W-1:0] cmd_line [SLICES][4];
  logic [SUM_BUS_W-1:0] sum_line [SLICES][4];
  int                   stream_wait [SLICES];
  int                   stream_index [SLICES];
  logic [1:0]           stream_occasion [SLICES];
  int                   cancel_count [SLICES];
  int                   cancels_done [SLICES];
  logic [1:0]           cancel_occasion [SLICES];
  logic [7:0]           cancel_bin [SLICES];
  longint               peak [SLICES][BEAMS];
  logic [15:0]          coefficient [SLICES][KERNEL_TAPS];
  logic [SUM_BUS_W-1:0] done_queue [SLICES][$];
  bit                   waiting [SLICES][OCCASIONS];
  logic [3:0]           own_slot [SLICES][OCCASIONS];
  logic [5:0]           releases [$];
  longint               cycle = 0;
  longint               timeout_done_cycle = 0;
  longint               timeout_release_cycle = 0;

  function automatic logic [SUM_BUS_W-1:0] profile_beat(int s, logic [1:0] o, int index);
    int     k;
    longint total;
    k     = index / 2 + (index % 2) * 128;
    total = 0;
    for (int b = 0; b < BEAMS; b++)
      total += longint'(power[power_index(s, int'(o), b, k)]);
    return {SUM_PROFILE, o, 8'(k), 1'b0, 35'(total)};
  endfunction

  // Cancellation of one offset in every beam, as the specification gives it
  function automatic logic [SUM_BUS_W-1:0] updated_beat(int s, int tap);
    int     j;
    int     index;
    longint value;
    longint total;
    j     = (int'(cancel_bin[s]) + tap - 8 + BINS) % BINS;
    total = 0;
    for (int b = 0; b < BEAMS; b++) begin
      index = power_index(s, int'(cancel_occasion[s]), b, j);
      value = longint'(power[index]) - ((peak[s][b] * longint'(coefficient[s][tap])) >>> 16);
      if (value < 0)
        value = 0;
      power[index] = 32'(value);
      total += value;
    end
    return {SUM_UPDATED, cancel_occasion[s], 8'(j), 1'b0, 35'(total)};
  endfunction

  // Slice 1 sends the even taps after the first two of the first
  // cancellation two cycles late, so that its updated sums reach the
  // combiner 3 and 5 cycles apart and the combiner must space them.
  function automatic int tap_edge(int s, int tap);
    if (s == JITTER_SLICE && cancels_done[s] == 0 && tap >= 2 && tap % 2 == 0)
      return CANCEL_EDGES - 1 + 4 * tap + 2;
    return CANCEL_EDGES - 1 + 4 * tap;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 4; i++) begin
          cmd_line[s][i] = '0;
          sum_line[s][i] = '0;
        end
        stream_wait[s]  = -1;
        cancel_count[s] = -1;
        cancels_done[s] = 0;
        sum_data[s]    <= '0;
      end
    end
    else begin
      cycle++;
      for (int s = 0; s < SLICES; s++) begin
        logic [CMD_BUS_W-1:0] command;
        logic [SUM_BUS_W-1:0] beat;

        // Sum register, profile and updated sums first
        beat = '0;
        if (stream_wait[s] == 0) begin
          beat = profile_beat(s, stream_occasion[s], stream_index[s]);
          // A wrong bin label on one beat, with the right sum
          if (s == LABEL_SLICE && stream_occasion[s] == SECOND_OCCASION && stream_index[s] == LABEL_BEAT)
            beat[36] = !beat[36];
          stream_index[s]++;
          if (stream_index[s] == BINS)
            stream_wait[s] = -1;
        end
        else if (stream_wait[s] > 0) begin
          stream_wait[s]--;
        end
        if (cancel_count[s] >= 0) begin
          for (int tap = 0; tap < KERNEL_TAPS; tap++) begin
            if (cancel_count[s] == tap_edge(s, tap)) begin
              check(beat == '0, $sformatf("slice %0d stream and cancellation overlap", s));
              beat = updated_beat(s, tap);
            end
          end
          if (cancel_count[s] == tap_edge(s, KERNEL_TAPS - 1)) begin
            cancel_count[s] = -1;
            cancels_done[s]++;
          end
          else begin
            cancel_count[s]++;
          end
        end
        if (beat == '0 && done_queue[s].size() != 0) begin
          beat = done_queue[s].pop_front();
          if (s == 0 && beat[45:44] == TIMEOUT_OCCASION && timeout_done_cycle == 0)
            timeout_done_cycle = cycle;
        end

        for (int i = 3; i > 0; i--)
          sum_line[s][i] = sum_line[s][i - 1];
        sum_line[s][0] = beat;
        sum_data[s] <= sum_line[s][SUM_DELAY[s] - 1];

        // Command input register as it stood in the cycle before this edge
        command = cmd_line[s][CMD_DELAY[s] - 1];
        for (int i = 3; i > 0; i--)
          cmd_line[s][i] = cmd_line[s][i - 1];
        cmd_line[s][0] = cmd_data;

        case (command[31:29])
          CMD_STREAM: begin
            stream_wait[s]     = STREAM_EDGES - 1;
            stream_index[s]    = 0;
            stream_occasion[s] = command[28:27];
          end
          CMD_CANCEL: begin
            cancel_count[s]    = 1;
            cancel_occasion[s] = command[28:27];
            cancel_bin[s]      = command[7:0];
            for (int b = 0; b < BEAMS; b++)
              peak[s][b] = longint'(power[power_index(s, int'(command[28:27]), b, int'(command[7:0]))]);
          end
          CMD_COEF: begin
            coefficient[s][command[20:16]] = command[15:0];
          end
          CMD_RELEASE: begin
            if (s == SLICES - 1) begin
              releases.push_back({command[28:27], command[3:0]});
              if (command[28:27] == TIMEOUT_OCCASION && timeout_release_cycle == 0)
                timeout_release_cycle = cycle;
            end
            if (waiting[s][command[28:27]] && own_slot[s][command[28:27]] == command[3:0])
              waiting[s][command[28:27]] = 1'b0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  task automatic send_done(input int s, input logic [1:0] o, input logic [3:0] slot, input bit error);
    @(negedge clk);
    done_queue[s].push_back({SUM_DONE, o, slot, error, 39'd0});
    waiting[s][o]  = 1'b1;
    own_slot[s][o] = slot;
  endtask

  task automatic wait_release(input int s, input logic [1:0] o, input int limit, output bit released);
    int waited;
    waited = 0;
    while (waiting[s][o] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    released = !waiting[s][o];
  endtask

  // ==========================================================================
  // Command bus: CANCEL then 17 COEF beats carrying the reported kernel
  // ==========================================================================

  logic [47:0] reports [$];
  longint      report_cycles [$];
  int          coef_expected = -1;
  int          kernel_index;

  always @(posedge clk) begin
    if (rst_n) begin
      if (coef_expected >= 0) begin
        check(cmd_data[31:29] == CMD_COEF && int'(cmd_data[20:16]) == coef_expected,
              $sformatf("COEF %0d follows its CANCEL", coef_expected));
        check(cmd_data[15:0] == kernel[5 * kernel_index + coef_expected / 4][16 * (coef_expected % 4) +: 16],
              $sformatf("COEF %0d holds the kernel of the reported fraction", coef_expected));
        coef_expected = coef_expected == KERNEL_TAPS - 1 ? -1 : coef_expected + 1;
      end
      else if (cmd_data[31:29] == CMD_COEF) begin
        check(1'b0, "COEF beat without a CANCEL");
      end
      if (cmd_data[31:29] == CMD_CANCEL) begin
        check(reports.size() != 0, "CANCEL after a detection report");
        if (reports.size() != 0) begin
          coef_expected = 0;
          kernel_index  = int'($signed(reports[$][25:21])) + 8;
          check(reports[$][41:40] == REPORT_DETECTION && reports[$][33:26] == cmd_data[7:0],
                "CANCEL names the bin of the last detection report");
        end
      end
    end
  end

  // ==========================================================================
  // Reports and credits
  // ==========================================================================

  int outstanding = 0;
  bit hold_credits = 1'b0;
  int reset_edges = 0;

  // The reset is synchronous, so the outputs are idle from the second edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1)
        check(!rep_valid && cmd_data[31:29] == CMD_IDLE && !rsp_data[39], "outputs idle in reset");
    end
  end

  always @(posedge clk) begin
    if (rst_n && rep_valid) begin
      $display("report %0d at cycle %0d: %012h", reports.size(), cycle, rep_data);
      reports.push_back(rep_data);
      report_cycles.push_back(cycle);
      outstanding++;
      check(outstanding <= REPORT_CREDITS, "report sent without a credit");
    end
    if (!hold_credits && outstanding != 0 && !rep_credit) begin
      rep_credit <= 1'b1;
      outstanding--;
    end
    else begin
      rep_credit <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  logic [5:0] tag = '0;

  task automatic access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge clk);
    tag++;
    cfg_data = {1'b1, write, DETECTOR | 16'(offset), wdata, tag};
    @(negedge clk);
    cfg_data = '0;
    waited   = 1;
    while (!rsp_data[39] && waited < 12) begin
      @(negedge clk);
      waited++;
    end
    check(rsp_data[39] && waited <= 8, $sformatf("response to offset %03h within 8 cycles", offset));
    check(rsp_data[37:32] == tag, $sformatf("response tag of offset %03h", offset));
    rdata = rsp_data[31:0];
    error = rsp_data[38];
    @(negedge clk);
    check(!rsp_data[39], "one response per request");
  endtask

  task automatic write_reg(input logic [11:0] offset, input logic [31:0] wdata, input bit refused);
    logic [31:0] rdata;
    bit          error;
    access(1'b1, offset, wdata, rdata, error);
    check(error == refused, $sformatf("write %08h to offset %03h %s", wdata, offset, refused ? "refused" : "taken"));
  endtask

  task automatic read_reg(input logic [11:0] offset, input logic [31:0] value, input bit refused);
    logic [31:0] rdata;
    bit          error;
    access(1'b0, offset, '0, rdata, error);
    check(error == refused && (refused || rdata == value),
          $sformatf("read of offset %03h gave %08h, error %0d", offset, rdata, error));
  endtask

  task automatic wait_reports(input int count, input int limit);
    int waited;
    waited = 0;
    while (reports.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(reports.size() >= count, $sformatf("%0d reports within %0d cycles", count, limit));
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    logic [31:0] rdata;
    bit          error;
    bit          seen_busy;
    bit          released;
    bit          stalled;
    int          group;
    int          phase_start;
    int          final_count;
    logic [3:0]  trailing;
    logic [47:0] timed_out;
    longint      restart_wait;

    repeat (70) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Reset values and range checks
    read_reg(12'h000, 32'h0F10, 1'b0);
    read_reg(12'h001, 32'd64, 1'b0);
    read_reg(12'h003, 32'd8, 1'b0);
    read_reg(12'h004, 32'h100, 1'b0);
    read_reg(12'h00D, 32'd0, 1'b0);
    read_reg(12'h00E, 32'd0, 1'b1);
    write_reg(12'h00D, 32'd1, 1'b1);
    write_reg(12'h008, 32'd1, 1'b1);
    write_reg(12'h000, {16'd0, 8'd12, 8'd20}, 1'b1);
    write_reg(12'h000, {16'd0, 8'd0, 8'd65}, 1'b1);
    write_reg(12'h003, 32'd9, 1'b1);
    write_reg(12'h003, 32'd0, 1'b1);
    write_reg(12'h000, {16'd0, 8'd3, 8'd64}, 1'b0);
    read_reg(12'h000, 32'h0340, 1'b0);

    // Settings
    write_reg(12'h000, settings[0], 1'b0);
    write_reg(12'h001, settings[1], 1'b0);
    write_reg(12'h002, settings[2], 1'b0);
    write_reg(12'h003, settings[3], 1'b0);
    write_reg(12'h004, settings[4], 1'b0);
    read_reg(12'h000, settings[0], 1'b0);

    // Kernels
    write_reg(12'h005, 32'd0, 1'b0);
    for (int w = 0; w < 85; w++) begin
      write_reg(12'h006, kernel[w][63:32], 1'b0);
      write_reg(12'h007, kernel[w][31:0], 1'b0);
    end
    read_reg(12'h005, 32'd85, 1'b0);
    write_reg(12'h005, 32'd7, 1'b0);
    read_reg(12'h007, kernel[7][31:0], 1'b0);
    read_reg(12'h006, kernel[7][63:32], 1'b0);
    read_reg(12'h005, 32'd8, 1'b0);

    // First occasion, three detections
    for (int s = 0; s < SLICES; s++)
      send_done(s, FIRST_OCCASION, FIRST_SLOT, 1'b0);
    seen_busy = 1'b0;
    for (int i = 0; i < 20 && !seen_busy; i++) begin
      access(1'b0, 12'h00D, '0, rdata, error);
      seen_busy = rdata[0];
    end
    check(seen_busy, "BUSY set during the first occasion");
    write_reg(12'h007, 32'd0, 1'b1);
    read_reg(12'h007, 32'd0, 1'b1);
    wait_reports(4, 20000);

    // Settings of the later occasions
    write_reg(12'h002, settings[5], 1'b0);
    write_reg(12'h003, settings[6], 1'b0);

    // Time-out, one slice missing
    for (int s = 0; s < SLICES; s++) begin
      if (s != MISSING_SLICE)
        send_done(s, TIMEOUT_OCCASION, TIMEOUT_SLOT, 1'b0);
    end
    wait_reports(5, 2000);

    // Slot mismatch, slice 3 four slots ahead and first to report. The new
    // done beats come more than 512 cycles after slice 3's but less than
    // 512 after the mismatch, which restarts the time-out.
    send_done(SLICES - 1, SECOND_OCCASION, NEWEST_SLOT, 1'b0);
    repeat (300) @(negedge clk);
    for (int s = 0; s < SLICES - 1; s++)
      send_done(s, SECOND_OCCASION, TRAILING_SLOT, 1'b0);
    wait_reports(6, 2000);
    repeat (400) @(negedge clk);
    for (int s = 0; s < SLICES - 1; s++)
      send_done(s, SECOND_OCCASION, NEWEST_SLOT, s == ERROR_SLICE);

    // Occasions 1 and 3 complete while occasion 2 is served, and take the
    // window setting written meanwhile
    repeat (200) @(negedge clk);
    write_reg(12'h000, settings[7], 1'b0);
    for (int s = 0; s < SLICES; s++) begin
      send_done(s, TIMEOUT_OCCASION, ORDER_SLOT, 1'b0);
      send_done(s, PING_OCCASION, ORDER_SLOT, 1'b0);
    end
    wait_reports(12, 20000);
    repeat (50) @(negedge clk);

    // Alternating mismatches on occasion 3 with the credits held back.
    // Slices 0 to 2 form one group and slice 3 the other. Each round the
    // group released last reports one slot ahead of the other.
    hold_credits = 1'b1;
    stalled      = 1'b0;
    phase_start  = reports.size();
    for (int s = 0; s < SLICES - 1; s++)
      send_done(s, PING_OCCASION, PING_SLOT, 1'b0);
    repeat (10) @(negedge clk);
    for (int r = 0; r < PING_ROUNDS; r++) begin
      group = r % 2;
      if (r == 0) begin
        send_done(SLICES - 1, PING_OCCASION, PING_SLOT + 4'd1, 1'b0);
      end
      else if (group == 0) begin
        send_done(SLICES - 1, PING_OCCASION, PING_SLOT + 4'(r + 1), 1'b0);
      end
      else begin
        for (int s = 0; s < SLICES - 1; s++)
          send_done(s, PING_OCCASION, PING_SLOT + 4'(r + 1), 1'b0);
      end
      wait_release(group == 0 ? 0 : SLICES - 1, PING_OCCASION, 300, released);
      if (!released && !stalled) begin
        stalled = 1'b1;
        check(reports.size() == phase_start + REPORT_CREDITS, $sformatf("%0d reports sent without credits returned, 32 expected",
                                                                    reports.size() - phase_start));
        check(outstanding == REPORT_CREDITS, "reports stop at 32 outstanding");
        hold_credits = 1'b0;
        wait_release(group == 0 ? 0 : SLICES - 1, PING_OCCASION, 300, released);
      end
      check(released, $sformatf("round %0d of the mismatch rounds released", r));
    end
    check(stalled, "report credits ran out");
    hold_credits = 1'b0;
    if ((PING_ROUNDS - 1) % 2 == 0) begin
      for (int s = 0; s < SLICES - 1; s++)
        send_done(s, PING_OCCASION, PING_SLOT + 4'(PING_ROUNDS), 1'b0);
    end
    else begin
      send_done(SLICES - 1, PING_OCCASION, PING_SLOT + 4'(PING_ROUNDS), 1'b0);
    end
    final_count = int'(expected_count[2]);
    wait_reports(final_count, 20000);
    repeat (50) @(negedge clk);

    // Round trip, status and busy
    for (int s = 0; s < SLICES; s++)
      read_reg(12'h008 + 12'(s), 32'(RTT_EXPECTED[s]), 1'b0);
    for (int s = 0; s < SLICES; s++)
      read_reg(12'h008 + 12'(s), 32'd0, 1'b0);
    read_reg(12'h00C, 32'b111, 1'b0);
    write_reg(12'h00C, 32'b001, 1'b0);
    read_reg(12'h00C, 32'b110, 1'b0);
    read_reg(12'h00D, 32'd0, 1'b0);

    // Slot mismatch with one trailing slice that then stays silent, so the
    // set restarted with the newest slot times out. Once with each slice
    // trailing.
    write_reg(12'h004, settings[8], 1'b0);
    for (int k = 0; k < SLICES; k++) begin
      trailing    = RESTART_SLOT + 4'(k);
      phase_start = reports.size();
      send_done(k, RESTART_OCCASION, trailing, 1'b0);
      repeat (300) @(negedge clk);
      for (int s = 0; s < SLICES; s++) begin
        if (s != k)
          send_done(s, RESTART_OCCASION, trailing + 4'd1, 1'b0);
      end
      wait_reports(phase_start + 1, 2000);
      wait_release(k, RESTART_OCCASION, 100, released);
      check(released, $sformatf("trailing slice %0d released after the mismatch", k));
      wait_reports(phase_start + 2, int'(settings[8]) * 256 + 200);
      if (reports.size() >= phase_start + 2) begin
        timed_out    = reports[phase_start + 1];
        restart_wait = report_cycles[phase_start + 1] - report_cycles[phase_start];
        check(timed_out == {RESTART_OCCASION, trailing + 4'd1, REPORT_ERROR, 2'b00, ERROR_TIMEOUT, 34'd0},
              $sformatf("time-out after the mismatch with slice %0d trailing: report %012h, slot %0d, slot %0d expected",
                        k, timed_out, timed_out[45:42], trailing + 4'd1));
        check(restart_wait >= int'(settings[8]) * 256 - 8 && restart_wait <= int'(settings[8]) * 256 + 24,
              $sformatf("time-out %0d cycles after the mismatch report", restart_wait));
        $display("time-out %0d cycles after the mismatch report, slice %0d trailing", restart_wait, k);
      end
      for (int s = 0; s < SLICES; s++) begin
        if (s != k) begin
          wait_release(s, RESTART_OCCASION, 100, released);
          check(released, $sformatf("slice %0d released after the time-out", s));
        end
      end
    end
    read_reg(12'h00C, 32'b111, 1'b0);
    final_count = int'(expected_count[0]);

    // Reports against the reference model
    check(reports.size() == final_count, $sformatf("%0d reports, %0d expected", reports.size(), final_count));
    for (int i = 0; i < reports.size() && i < final_count; i++)
      check(reports[i] == expected[i], $sformatf("report %0d is %012h, %012h expected", i, reports[i], expected[i]));

    // Releases and slice states
    check(releases.size() == int'(expected_count[1]),
          $sformatf("%0d RELEASE beats, %0d expected", releases.size(), expected_count[1]));
    for (int i = 0; i < releases.size() && i < int'(expected_count[1]); i++)
      check(releases[i] == expected_releases[i], $sformatf("RELEASE %0d is %02h, %02h expected", i, releases[i], expected_releases[i]));
    check(timeout_release_cycle - timeout_done_cycle >= 512 && timeout_release_cycle - timeout_done_cycle <= 530,
          $sformatf("time-out RELEASE %0d cycles after the first done beat", timeout_release_cycle - timeout_done_cycle));
    for (int s = 0; s < SLICES; s++) begin
      for (int o = 0; o < OCCASIONS; o++)
        check(!waiting[s][o], $sformatf("slice %0d occasion %0d released", s, o));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "detector unit test failed");
    $finish;
  end

  initial begin
    #(678 * 400000);
    $fatal(1, "detector unit test timed out");
  end

endmodule
