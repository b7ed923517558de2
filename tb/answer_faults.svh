// ============================================================================
// answer_faults.svh
// Answer waits and faults at the detector's ports
// ============================================================================

// Included in prach_tb with ANSWER_FAULTS defined, by scripts/answer_runs.sh.
// It reads and forces the detector's ports inside the design, which the
// sign-off bench must not do.

  // ==========================================================================
  // Answers at the detector's ports
  // ==========================================================================

  localparam int STREAM_BEATS    = BINS;
  localparam int CANCEL_BEATS    = KERNEL_TAPS;
  localparam int COMBINER_DEPTH  = 8;
  localparam int REPORT_CYCLES   = 8;
  localparam int HISTORY         = 64;
  localparam int ARRIVAL_SKEW    = 32;

  // Every STREAM and CANCEL on cmd_data opens an answer, which ends at the
  // edge that samples the last of the four slices' final beats at the sum
  // inputs. An answer whose beats the bench held or delayed is not counted,
  // nor one whose occasion was released before it ended, since the detector
  // had given it up on its time-out.
  longint clk_cycle;
  longint answer_start;
  logic [2:0] answer_kind;
  int     answer_occasion;
  int     answer_beats [SLICES];
  longint answer_first [SLICES];
  int     widest_skew;
  bit     answer_touched;
  int     longest_stream_wait;
  int     longest_cancel_wait;
  int     stream_waits;
  int     cancel_waits;
  int     cancels_sent [OCCASIONS];
  bit     answer_released;
  longint released_cycle;
  int     answers_after_release;
  int     latest_after_release;

  // fault.hex holds, in this order: action, slice, occasion, command,
  // detection, first held beat, delay cycles, return occasion and return
  // detection.
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_STOP   = 1;
  localparam int FAULT_RETURN = 2;
  localparam int FAULT_DELAY  = 3;
  localparam int FAULT_WORDS  = 9;

  // Stages of the faulted occasion
  localparam int FAULT_ARMED    = 0;
  localparam int FAULT_SENT     = 1;
  localparam int FAULT_REPORTED = 2;
  localparam int FAULT_RELEASED = 3;
  localparam int FAULT_ENDED    = 4;

  // Bus states
  localparam int BUS_WAIT   = 0;
  localparam int BUS_DROP   = 1;
  localparam int BUS_RETURN = 2;
  localparam int BUS_DELAY  = 3;
  localparam int BUS_FREE   = 4;

  int          fault_action;
  int          fault_slice;
  int          fault_occasion;
  logic [2:0]  fault_kind;
  int          fault_detection;
  int          fault_first;
  int          fault_delay;
  int          fault_return_occasion;
  int          fault_return_detection;
  int          fault_timeout;
  int          fault_short;
  bit          fault_combiner;

  int          fault_stage;
  longint      fault_sent_cycle;
  int          fault_detections;
  int          fault_error_cycles;
  bit          fault_replay_open;
  bit          fault_holding;
  bit          fault_memories;

  int          bus_state;
  int          bus_cycle;
  int          bus_index;
  int          bus_dropped;
  int          bus_returned;
  int          bus_returned_in_answer;
  logic [SUM_BUS_W-1:0] bus_history [HISTORY];
  logic [SUM_BUS_W-1:0] bus_drive;
  logic [SUM_BUS_W-1:0] bus_held [$];
  logic [SUM_BUS_W-1:0] bus_delayed [$];
  int          bus_delayed_busy;

  function automatic logic [SUM_BUS_W-1:0] detector_sum(input int slice);
    case (slice)
      0:       return dut.u_detector.sum0_data;
      1:       return dut.u_detector.sum1_data;
      2:       return dut.u_detector.sum2_data;
      default: return dut.u_detector.sum3_data;
    endcase
  endfunction

  function automatic bit answer_beat(input logic [SUM_BUS_W-1:0] beat, input logic [2:0] kind,
                                     input int occasion);
    logic [1:0] wanted;
    wanted = (kind == CMD_STREAM) ? SUM_PROFILE : SUM_UPDATED;
    return beat[47:46] === wanted && int'(beat[45:44]) == occasion;
  endfunction

  function automatic void count_answer();
    logic [SUM_BUS_W-1:0] beat;
    int needed;
    int done;
    needed = (answer_kind == CMD_STREAM) ? STREAM_BEATS : CANCEL_BEATS;
    done   = 0;
    for (int n = 0; n < SLICES; n++) begin
      beat = detector_sum(n);
      if (answer_beat(beat, answer_kind, answer_occasion) && answer_beats[n] < needed) begin
        answer_beats[n]++;
        if (answer_beats[n] == 1)
          answer_first[n] = clk_cycle;
      end
      if (answer_beats[n] == needed)
        done++;
    end
    if (done < SLICES)
      return;
    if (answer_released) begin
      answer_touched = 1'b1;
      answers_after_release++;
      if (int'(clk_cycle - released_cycle) > latest_after_release)
        latest_after_release = int'(clk_cycle - released_cycle);
    end
    for (int n = 1; n < SLICES; n++)
      for (int m = 0; m < n; m++)
        if (!answer_touched && answer_first[n] - answer_first[m] > widest_skew)
          widest_skew = int'(answer_first[n] - answer_first[m]);
        else if (!answer_touched && answer_first[m] - answer_first[n] > widest_skew)
          widest_skew = int'(answer_first[m] - answer_first[n]);
    if (!answer_touched && answer_kind == CMD_STREAM) begin
      stream_waits++;
      if (int'(clk_cycle - answer_start) > longest_stream_wait)
        longest_stream_wait = int'(clk_cycle - answer_start);
    end else if (!answer_touched) begin
      cancel_waits++;
      if (int'(clk_cycle - answer_start) > longest_cancel_wait)
        longest_cancel_wait = int'(clk_cycle - answer_start);
    end
    answer_kind = CMD_IDLE;
  endfunction

  always @(posedge clk) begin
    logic [CMD_BUS_W-1:0] command;
    clk_cycle++;
    command = dut.u_detector.cmd_data;
    if (rst_n !== 1'b1) begin
      answer_kind = CMD_IDLE;
      for (int o = 0; o < OCCASIONS; o++)
        cancels_sent[o] = 0;
    end else begin
      if (answer_kind != CMD_IDLE) begin
        if (fault_holding)
          answer_touched = 1'b1;
        count_answer();
      end
      if (command[31:29] === CMD_STREAM || command[31:29] === CMD_CANCEL) begin
        answer_kind     = command[31:29];
        answer_occasion = int'(command[28:27]);
        answer_start    = clk_cycle;
        answer_touched  = fault_holding;
        answer_released = 1'b0;
        for (int n = 0; n < SLICES; n++)
          answer_beats[n] = 0;
      end
      if (command[31:29] === CMD_RELEASE && answer_kind != CMD_IDLE && !answer_released
          && int'(command[28:27]) == answer_occasion) begin
        answer_released = 1'b1;
        released_cycle  = clk_cycle;
      end
      if (fault_action != FAULT_NONE)
        fault_command(command);
      if (command[31:29] === CMD_STREAM)
        cancels_sent[command[28:27]] = 0;
      else if (command[31:29] === CMD_CANCEL)
        cancels_sent[command[28:27]]++;
      if (fault_action != FAULT_NONE && dut.u_detector.rep_valid === 1'b1)
        fault_report(dut.u_detector.rep_data);
      if (fault_stage == FAULT_SENT
          && clk_cycle > fault_sent_cycle + fault_deadline())
        fail($sformatf("no error report of code %0d for occasion %0d within %0d cycles of its %s",
                       fault_code(), fault_occasion, fault_deadline(), command_name(fault_kind)));
    end
  end

  function automatic void print_waits();
    if (stream_waits > 0)
      $display("FIGURE longest_stream_wait %0d", longest_stream_wait);
    else
      $display("NOTE no STREAM answer measured in this run");
    if (cancel_waits > 0)
      $display("FIGURE longest_cancel_wait %0d", longest_cancel_wait);
    else
      $display("NOTE no CANCEL answer measured in this run");
    $display("NOTE %0d STREAM and %0d CANCEL answers measured, first beats up to %0d cycles apart",
             stream_waits, cancel_waits, widest_skew);
    if (answers_after_release > 0)
      $display("NOTE %0d answers ended after their RELEASE, the last up to %0d cycles after it",
               answers_after_release, latest_after_release);
  endfunction

  // ==========================================================================
  // Answer faults
  // ==========================================================================

  function automatic string command_name(input logic [2:0] kind);
    return (kind == CMD_STREAM) ? "STREAM" : "CANCEL";
  endfunction

  function automatic logic [3:0] fault_code();
    return (fault_kind == CMD_STREAM) ? ERROR_STREAM_TIMEOUT : ERROR_CANCEL_TIMEOUT;
  endfunction

  function automatic int fault_deadline();
    return fault_timeout * TIMEOUT_UNIT + 2 + REPORT_CYCLES;
  endfunction

  // Latency from the slice's sum output to the detector's sum input: the
  // sum stations between the partitions
  function automatic int bus_latency(input int slice);
    return (slice == 0) ? 2 : 1;
  endfunction

  function automatic logic [SUM_BUS_W-1:0] slice_sum(input int slice);
    return (slice == 0) ? dut.u_slice0.sum_data : dut.u_slice1.sum_data;
  endfunction

  task automatic hold_bus(input bit on);
    fault_holding = on;
    if (fault_slice == 0) begin
      if (on) force dut.u_detector.sum0_data = bus_drive;
      else    release dut.u_detector.sum0_data;
    end else begin
      if (on) force dut.u_detector.sum1_data = bus_drive;
      else    release dut.u_detector.sum1_data;
    end
  endtask

  // The spec's rules for the faulted occasion. A held slice is short, and
  // the others overflow when more than COMBINER_DEPTH beats of the answer
  // follow. A slice delayed until the others' answers have ended finds the
  // same COMBINER_DEPTH beats in every other FIFO, so the others run empty
  // first and are short.
  task automatic load_fault();
    logic [31:0] words [16];
    int          beats;
    for (int i = 0; i < 16; i++)
      words[i] = 32'hFFFF_FFFE;
    $readmemh({case_dir, "fault.hex"}, words);
    if (words[FAULT_WORDS] !== 32'hFFFF_FFFF)
      fail({case_dir, "fault.hex is missing or does not hold 9 words and its sentinel"});
    fault_action           = int'(words[0]);
    fault_slice            = int'(words[1]);
    fault_occasion         = int'(words[2]);
    fault_kind             = (words[3] == 1) ? CMD_STREAM : CMD_CANCEL;
    fault_detection        = int'(words[4]);
    fault_first            = int'(words[5]);
    fault_delay            = int'(words[6]);
    fault_return_occasion  = int'(words[7]);
    fault_return_detection = int'(words[8]);
    if (fault_action < FAULT_STOP || fault_action > FAULT_DELAY || words[3] < 1 || words[3] > 2)
      fail("fault.hex names an unknown action or command");
    if (fault_slice > 1)
      fail("the bench holds only slices 0 and 1, whose buses pass a station on the way");
    beats = (fault_kind == CMD_STREAM) ? STREAM_BEATS : CANCEL_BEATS;
    if (fault_action == FAULT_DELAY) begin
      if (fault_delay < beats - fault_first + ARRIVAL_SKEW)
        fail("the delay ends inside the other slices' answers");
      fault_short    = 4'hF & ~(1 << fault_slice);
      fault_combiner = 1'b1;
    end else begin
      fault_short    = 1 << fault_slice;
      fault_combiner = beats - fault_first > COMBINER_DEPTH;
    end
    fault_timeout = int'(TIMEOUT_RESET);
    for (int i = 0; i < config_length; i++)
      if (writes[i][47:32] == DET_TIMEOUT)
        fault_timeout = int'(writes[i][15:0]);

    fault_stage            = FAULT_ARMED;
    bus_cycle              = 0;
    fault_detections       = 0;
    fault_replay_open      = 1'b0;
    bus_state              = BUS_WAIT;
    bus_index              = 0;
    bus_dropped            = 0;
    bus_returned           = 0;
    bus_returned_in_answer = 0;
    bus_delayed_busy       = 0;
    bus_held.delete();
    bus_delayed.delete();
    $display("NOTE fault: action %0d, slice %0d, occasion %0d, %s %0d, from beat %0d, TIMEOUT %0d",
             fault_action, fault_slice, fault_occasion, command_name(fault_kind),
             fault_detection, fault_first, fault_timeout);
  endtask

  function automatic void fault_command(input logic [CMD_BUS_W-1:0] command);
    int occasion;
    occasion = int'(command[28:27]);
    if (command[31:29] === fault_kind && occasion == fault_occasion
        && fault_stage == FAULT_ARMED
        && (fault_kind == CMD_STREAM || cancels_sent[occasion] == fault_detection)) begin
      fault_stage      = FAULT_SENT;
      fault_sent_cycle = clk_cycle;
    end
    if (command[31:29] === CMD_CANCEL && occasion == fault_return_occasion
        && cancels_sent[occasion] == fault_return_detection && fault_stage >= FAULT_RELEASED)
      fault_replay_open = 1'b1;
    if (command[31:29] === CMD_RELEASE && occasion == fault_occasion) begin
      if (fault_stage != FAULT_REPORTED)
        fail($sformatf("RELEASE of occasion %0d at stage %0d, not after its error report",
                       occasion, fault_stage));
      fault_stage = FAULT_RELEASED;
    end
  endfunction

  // The faulted occasion's reports at the detector's report output, by the
  // rules of the specification and apart from the expected file
  function automatic void fault_report(input logic [REPORT_W-1:0] report);
    int count;
    if (int'(report[47:46]) != fault_occasion)
      return;
    case (report[41:40])
      REPORT_DETECTION:
        if (fault_stage >= FAULT_SENT && fault_kind == CMD_STREAM)
          fail("detection report of the faulted occasion after its STREAM timed out");
        else if (fault_stage <= FAULT_SENT)
          fault_detections++;
      REPORT_ERROR: begin
        if (fault_stage != FAULT_SENT)
          fail($sformatf("error report %h of the faulted occasion at stage %0d", report,
                         fault_stage));
        fault_error_cycles = int'(clk_cycle - fault_sent_cycle);
        if (fault_error_cycles < fault_timeout * TIMEOUT_UNIT)
          fail($sformatf("error report %0d cycles after the %s, before TIMEOUT x 256 = %0d",
                         fault_error_cycles, command_name(fault_kind),
                         fault_timeout * TIMEOUT_UNIT));
        if (report[39:34] != 6'(fault_code()))
          fail($sformatf("error report code %0d, not %0d", report[39:34], fault_code()));
        if (int'(report[33:30]) != fault_short)
          fail($sformatf("error report names short slices %b, not %b", report[33:30],
                         4'(fault_short)));
        if (report[29:0] != 30'h0)
          fail($sformatf("error report bits 29:0 are %h, not 0", report[29:0]));
        count = (fault_kind == CMD_STREAM) ? 0 : fault_detection + 1;
        if (fault_detections != count)
          fail($sformatf("%0d detection reports before the time-out, not %0d",
                         fault_detections, count));
        fault_stage = FAULT_REPORTED;
      end
      REPORT_END: begin
        if (fault_stage != FAULT_RELEASED)
          fail($sformatf("end report %h of the faulted occasion at stage %0d", report,
                         fault_stage));
        count = (fault_kind == CMD_STREAM) ? 0 : fault_detection + 1;
        if (int'(report[39:34]) != count)
          fail($sformatf("end report count %0d, not %0d", report[39:34], count));
        if (report[25:21] != {2'b00, fault_combiner, 2'b10})
          fail($sformatf("end report flags %b, not %b", report[25:21],
                         {2'b00, fault_combiner, 2'b10}));
        if (fault_kind == CMD_STREAM && report[20:0] != 21'h0)
          fail($sformatf("end report noise field %0d after a STREAM time-out, not 0",
                         report[20:0]));
        fault_stage = FAULT_ENDED;
      end
      default:
        fail($sformatf("report %h of an unknown kind", report));
    endcase
  endfunction

  // The bus is driven at the falling edge, for the next rising edge. The
  // value that the detector would sample there is the slice's output
  // bus_latency() cycles earlier.
  always @(negedge clk) begin
    logic [SUM_BUS_W-1:0] beat;
    logic [SUM_BUS_W-1:0] seen;
    if (fault_action != FAULT_NONE && rst_n === 1'b1) begin
      bus_cycle++;
      bus_history[bus_cycle % HISTORY] = slice_sum(fault_slice);
      beat = bus_history[(bus_cycle - bus_latency(fault_slice)) % HISTORY];
      seen = detector_sum(fault_slice);
      if (!fault_holding && bus_cycle > HISTORY && !$isunknown(beat) && seen !== beat)
        fail($sformatf("slice %0d's sum at the detector is %h, its output %0d cycles before %h",
                       fault_slice, seen, bus_latency(fault_slice), beat));
      drive_bus(beat);
    end
  end

  task automatic drive_bus(input logic [SUM_BUS_W-1:0] beat);
    bit target;
    target = fault_stage >= FAULT_SENT && answer_beat(beat, fault_kind, fault_occasion);
    if (bus_state == BUS_WAIT && target) begin
      if (bus_index == fault_first) begin
        bus_state = (fault_action == FAULT_STOP)   ? BUS_DROP
                  : (fault_action == FAULT_RETURN) ? BUS_RETURN : BUS_DELAY;
        if (bus_state == BUS_DELAY)
          for (int i = 0; i < fault_delay; i++)
            bus_delayed.push_back('0);
        hold_bus(1'b1);
      end
      bus_index++;
    end

    case (bus_state)
      BUS_DROP, BUS_RETURN: begin
        if (target) begin
          bus_dropped++;
          if (bus_state == BUS_RETURN)
            bus_held.push_back(beat);
          bus_drive = '0;
        end else if (bus_state == BUS_RETURN && fault_replay_open && beat[47:46] == SUM_IDLE
                     && bus_held.size() > 0) begin
          bus_drive = bus_held.pop_front();
          bus_returned++;
          if (answer_kind != CMD_IDLE)
            bus_returned_in_answer++;
        end else
          bus_drive = beat;
        if (bus_state == BUS_DROP && fault_stage >= FAULT_RELEASED && !target
            || bus_state == BUS_RETURN && fault_replay_open && bus_held.size() == 0) begin
          bus_state = BUS_FREE;
          hold_bus(1'b0);
        end
      end
      BUS_DELAY: begin
        if (target)
          bus_dropped++;
        bus_delayed.push_back(beat);
        if (beat[47:46] != SUM_IDLE)
          bus_delayed_busy++;
        bus_drive = bus_delayed.pop_front();
        if (bus_drive[47:46] != SUM_IDLE)
          bus_delayed_busy--;
        if (bus_delayed_busy == 0 && fault_stage >= FAULT_RELEASED) begin
          bus_state = BUS_FREE;
          hold_bus(1'b0);
        end
      end
      default: ;
    endcase
  endtask

  // One slice's answer is held at the detector's sum input as fault.hex
  // says, and every report is compared as in any case. The fault cases share
  // their tables and kernels, and the SRAMs keep their contents through
  // rst_n, so a fault run that follows another makes only its register
  // writes.
  task automatic test_answer_fault(input string name);
    bit reuse;
    reuse = fault_memories;
    load_case(name);
    load_fault();
    power_on();
    if (reuse)
      reconfigure();
    else
      configure();
    fault_memories = 1'b1;
    u_report.restart(u_report.count);
    start_streams(0);
    wait_traffic_done();

    begin_step("answer fault");
    if (fault_stage != FAULT_ENDED)
      fail($sformatf("the faulted occasion stopped at stage %0d", fault_stage));
    if (bus_state != BUS_FREE)
      fail($sformatf("slice %0d's bus is still held (state %0d)", fault_slice, bus_state));
    if (fault_action == FAULT_DELAY && widest_skew >= ARRIVAL_SKEW)
      fail($sformatf("answers reach the detector %0d cycles apart, which the delay does not cover",
                     widest_skew));
    if (fault_action == FAULT_RETURN && (bus_returned == 0 || bus_returned != bus_dropped))
      fail($sformatf("%0d of %0d held beats returned", bus_returned, bus_dropped));
    $display("NOTE error report %0d cycles after the %s, %0d beats held, %0d returned (%0d in an answer)",
             fault_error_cycles, command_name(fault_kind), bus_dropped, bus_returned,
             bus_returned_in_answer);
    end_checks(1'b0);
    u_ring.post_read(DET_STATUS, fault_combiner ? 32'hC : 32'h8, 32'hF);
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(slice_reg(n, STATUS), 32'h0, 32'h3F);
    u_ring.post_write(DET_STATUS, 32'hF);
    u_ring.post_read(DET_STATUS, 32'h0, 32'hF);
    u_ring.wait_quiet();
    fault_action = FAULT_NONE;
  endtask
