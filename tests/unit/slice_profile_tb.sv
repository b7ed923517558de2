// ============================================================================
// slice_profile_tb.sv
// Unit test of profile, combine and cancel
// ============================================================================

module slice_profile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import prach_pkg::*;

  localparam longint unsigned PROFILE_MAX   = 64'h0000_0000_FFFF_FFFF;
  localparam int unsigned     POWER_MAX     = 32'h0FFF_FFFF;
  localparam int              TRANSFORMS    = 256;
  localparam int              TIMEOUT       = 200_000;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.339 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $fatal(1, "time-out after %0d cycles", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                    desc_valid;
  logic [1:0]                          desc_occasion;
  logic [2:0]                          desc_beam;
  logic                                desc_first_rep;
  logic                                desc_last_rep;
  logic [3:0]                          desc_slot;
  logic                                desc_error;
  logic [OCCASIONS-1:0]                late_error = '0;

  logic [LANES-1:0]                    power_valid;
  logic [LANES-1:0][LANE_POWER_W-1:0]  power;
  logic [LANES-1:0][7:0]               power_position;

  logic [CMD_BUS_W-1:0]                cmd_in = '0;
  logic [CMD_BUS_W-1:0]                command;

  logic                                combine_active;
  logic                                combine_read;
  logic [1:0]                          combine_occasion;
  logic [7:0]                          combine_address;
  logic                                combine_beat_valid;
  logic [7:0]                          combine_beat_bin;
  logic [SLICE_SUM_W-1:0]              combine_beat_sum;

  logic                                cancel_active;
  logic                                cancel_valid;
  logic                                cancel_write;
  logic [1:0]                          cancel_occasion;
  logic [7:0]                          cancel_address;
  logic [3:0][63:0]                    cancel_wdata;
  logic                                cancel_beat_valid;
  logic [7:0]                          cancel_beat_bin;
  logic [SLICE_SUM_W-1:0]              cancel_beat_sum;

  logic [3:0][63:0]                    access_rdata;

  logic                                done_valid;
  logic [1:0]                          done_occasion;
  logic [3:0]                          done_slot;
  logic                                done_error;
  logic                                done_accept;
  logic [OCCASIONS-1:0]                done_sent;

  logic [SUM_BUS_W-1:0]                sum_next;
  logic [SUM_BUS_W-1:0]                sum_q;

  slice_profile u_profile (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .desc_valid       (desc_valid),
    .desc_occasion    (desc_occasion),
    .desc_beam        (desc_beam),
    .desc_first_rep   (desc_first_rep),
    .desc_last_rep    (desc_last_rep),
    .desc_slot        (desc_slot),
    .desc_error       (desc_error),
    .late_error       (late_error),
    .power_valid      (power_valid),
    .power            (power),
    .power_position   (power_position),
    .combine_active   (combine_active),
    .combine_read     (combine_read),
    .combine_occasion (combine_occasion),
    .combine_address  (combine_address),
    .cancel_active    (cancel_active),
    .cancel_valid     (cancel_valid),
    .cancel_write     (cancel_write),
    .cancel_occasion  (cancel_occasion),
    .cancel_address   (cancel_address),
    .cancel_wdata     (cancel_wdata),
    .access_rdata     (access_rdata),
    .done_valid       (done_valid),
    .done_occasion    (done_occasion),
    .done_slot        (done_slot),
    .done_error       (done_error),
    .done_accept      (done_accept),
    .done_sent        (done_sent)
  );

  slice_combine u_combine (
    .clk        (clk),
    .rst_n      (rst_n),
    .command    (command),
    .active     (combine_active),
    .read       (combine_read),
    .occasion   (combine_occasion),
    .address    (combine_address),
    .rdata      (access_rdata),
    .beat_valid (combine_beat_valid),
    .beat_bin   (combine_beat_bin),
    .beat_sum   (combine_beat_sum)
  );

  slice_cancel u_cancel (
    .clk          (clk),
    .rst_n        (rst_n),
    .command      (command),
    .active       (cancel_active),
    .access_valid (cancel_valid),
    .access_write (cancel_write),
    .occasion     (cancel_occasion),
    .address      (cancel_address),
    .wdata        (cancel_wdata),
    .rdata        (access_rdata),
    .beat_valid   (cancel_beat_valid),
    .beat_bin     (cancel_beat_bin),
    .beat_sum     (cancel_beat_sum)
  );

  // Command input register and sum output register as in the slice
  always_ff @(posedge clk) begin
    command <= rst_n ? cmd_in : '0;
  end

  assign done_accept = !combine_beat_valid && !cancel_beat_valid;

  always_comb begin
    sum_next = '0;
    if (combine_beat_valid) begin
      sum_next = {SUM_PROFILE, combine_occasion, combine_beat_bin, 1'b0, combine_beat_sum};
    end else if (cancel_beat_valid) begin
      sum_next = {SUM_UPDATED, cancel_occasion, cancel_beat_bin, 1'b0, cancel_beat_sum};
    end else if (done_valid) begin
      sum_next = {SUM_DONE, done_occasion, done_slot, done_error, 39'd0};
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= rst_n ? sum_next : '0;
  end

  // --------------------------------------------------------------------------
  // Reference profile and transform plan
  // --------------------------------------------------------------------------

  typedef struct {
    int occasion;
    int beam;
    bit first_rep;
    bit last_rep;
    int slot;
    bit error;
  } transform_t;

  transform_t      plan [TRANSFORMS];
  int unsigned     powers [TRANSFORMS][256];
  int              planned = 0;
  int              lane_list [LANES][$];
  longint unsigned profile [OCCASIONS][BEAMS][256];
  int              errors = 0;
  int              checks = 0;
  bit              gaps = 1'b0;
  int              last_beat_cycle [OCCASIONS];
  int              stream_end_cycle = 0;
  bit              corrupt_reference = 1'b0;
  bit              provoke_overlap = 1'b0;
  int              latency_limit = 12;

  function automatic int bitrev8(int value);
    int result = 0;
    for (int i = 0; i < 8; i++) begin
      result |= ((value >> i) & 1) << (7 - i);
    end
    return result;
  endfunction

  function automatic longint unsigned beam_sum(int occasion, int bin);
    longint unsigned sum = 0;
    for (int b = 0; b < BEAMS; b++) begin
      sum += profile[occasion][b][bin];
    end
    return sum;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  task automatic expect_equal(string what, longint unsigned actual, longint unsigned expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  task automatic expect_int(string what, int actual, int expected);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s: got %0d, expected %0d", what, actual, expected));
    end
  endtask

  // Adds one slot to the plan and to the reference, transform q to lane q mod LANES
  task automatic plan_slot(int slot, int occasion_count, int first_occasion, int repetitions,
                           int pattern, bit error);
    int q = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_list[l].delete();
    end
    for (int r = 0; r < repetitions; r++) begin
      for (int o = first_occasion; o < first_occasion + occasion_count; o++) begin
        for (int b = 0; b < BEAMS; b++) begin
          int t = planned++;
          plan[t] = '{occasion: o, beam: b, first_rep: (r == 0), last_rep: (r == repetitions - 1),
                      slot: slot, error: error};
          for (int k = 0; k < 256; k++) begin
            int unsigned value;
            value = $urandom() & POWER_MAX;
            if (pattern == 1) begin
              // Saturation: full scale for 16 repetitions, then values around the limit
              if (k < 4 || (k >= 128 && k < 132)) begin
                if (r < repetitions - 1) begin
                  value = POWER_MAX;
                end else begin
                  case (k % 4)
                    0:       value = 14;
                    1:       value = 15;
                    2:       value = 16;
                    default: value = POWER_MAX;
                  endcase
                end
              end else begin
                value = $urandom() & 32'h00FF_FFFF;
              end
            end else if (k % 37 == 5) begin
              value = POWER_MAX;
            end
            powers[t][k] = value;
            if (r == 0) begin
              profile[o][b][k] = 64'(value);
            end else if (profile[o][b][k] + 64'(value) > PROFILE_MAX) begin
              profile[o][b][k] = PROFILE_MAX;
            end else begin
              profile[o][b][k] = profile[o][b][k] + 64'(value);
            end
          end
          lane_list[q % LANES].push_back(t);
          q++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Lane stand-ins
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      lane_push;
  logic [LANES-1:0][1:0] lane_occasion;
  logic [LANES-1:0][2:0] lane_beam;
  logic [LANES-1:0]      lane_first_rep;
  logic [LANES-1:0]      lane_last_rep;
  logic [LANES-1:0][3:0] lane_slot;
  logic [LANES-1:0]      lane_error;

  assign desc_valid = lane_push;

  always_comb begin
    desc_occasion  = '0;
    desc_beam      = '0;
    desc_first_rep = 1'b0;
    desc_last_rep  = 1'b0;
    desc_slot      = '0;
    desc_error     = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_push[l]) begin
        desc_occasion  = lane_occasion[l];
        desc_beam      = lane_beam[l];
        desc_first_rep = lane_first_rep[l];
        desc_last_rep  = lane_last_rep[l];
        desc_slot      = lane_slot[l];
        desc_error     = lane_error[l];
      end
    end
  end

  task automatic wait_until(int target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic                    valid    = 1'b0;
    logic [LANE_POWER_W-1:0] value    = '0;
    logic [7:0]              position = '0;

    assign power_valid[l]    = valid;
    assign power[l]          = value;
    assign power_position[l] = position;

    initial begin
      lane_push[l] = 1'b0;
    end

    // Descriptors 256 cycles apart, results 300 cycles after each descriptor
    task automatic run(int base);
      fork
        begin
          for (int i = 0; i < lane_list[l].size(); i++) begin
            transform_t t;
            t = plan[lane_list[l][i]];
            wait_until(base + l * 128 + i * 256);
            @(posedge clk);
            lane_push[l]      <= 1'b1;
            lane_occasion[l]  <= 2'(t.occasion);
            lane_beam[l]      <= 3'(t.beam);
            lane_first_rep[l] <= t.first_rep;
            lane_last_rep[l]  <= t.last_rep;
            lane_slot[l]      <= 4'(t.slot);
            lane_error[l]     <= t.error;
            @(posedge clk);
            lane_push[l]      <= 1'b0;
          end
        end
        begin
          for (int i = 0; i < lane_list[l].size(); i++) begin
            int t;
            int pauses;
            t      = lane_list[l][i];
            pauses = 0;
            wait_until(base + l * 128 + i * 256 + 300);
            for (int p = 0; p < 256; p++) begin
              if (gaps && pauses < 12 && ($urandom() % 16) == 0) begin
                @(posedge clk);
                valid <= 1'b0;
                pauses++;
              end
              @(posedge clk);
              valid    <= 1'b1;
              position <= 8'(p);
              value    <= LANE_POWER_W'(powers[t][bitrev8(p)]);
              if (p == 255 && plan[t].beam == 7 && plan[t].last_rep) begin
                last_beat_cycle[plan[t].occasion] = cycle;
              end
            end
            @(posedge clk);
            valid <= 1'b0;
          end
        end
      join
    endtask

  end

  task automatic run_lanes();
    int base;
    base = cycle + 4;
    fork
      g_lane[0].run(base);
      if (LANES > 1) g_lane[LANES - 1].run(base);
    join
  endtask

  // --------------------------------------------------------------------------
  // Sum bus monitor
  // --------------------------------------------------------------------------

  typedef struct {
    int              cycle;
    int              occasion;
    int              bin;
    longint unsigned sum;
  } beat_t;

  beat_t profile_beats [$];
  beat_t updated_beats [$];
  beat_t done_beats [$];
  int    cancel_cycle = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      beat_t beat;
      if ($isunknown(sum_q) || $isunknown(done_sent)) begin
        fail("unknown bits on the sum bus or done_sent");
      end
      beat.cycle    = cycle;
      beat.occasion = int'(sum_q[45:44]);
      beat.bin      = int'(sum_q[43:36]);
      beat.sum      = longint'(sum_q[34:0]);
      case (sum_q[47:46])
        SUM_PROFILE: profile_beats.push_back(beat);
        SUM_UPDATED: updated_beats.push_back(beat);
        SUM_DONE: begin
          beat.bin = int'(sum_q[43:39]);
          done_beats.push_back(beat);
        end
        default: ;
      endcase
      for (int o = 0; o < OCCASIONS; o++) begin
        if (done_sent[o] != (sum_q[47:46] == SUM_DONE && int'(sum_q[45:44]) == o)) begin
          fail($sformatf("done_sent[%0d] is %0d while the sum bus carries kind %0d occasion %0d",
                         o, done_sent[o], sum_q[47:46], sum_q[45:44]));
        end
      end
      if (command[31:29] == CMD_CANCEL) begin
        cancel_cycle <= cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commands and checks
  // --------------------------------------------------------------------------

  task automatic wait_for_beats(ref beat_t queue [$], input int count, input string what,
                                input int limit);
    int guard = 0;
    while (queue.size() < count) begin
      @(posedge clk);
      if (++guard > limit) begin
        fail($sformatf("%s: %0d of %0d beats arrived", what, queue.size(), count));
        return;
      end
    end
  endtask

  task automatic expect_done(int occasion, int slot, bit error, bit after_stream);
    beat_t beat;
    wait_for_beats(done_beats, 1, $sformatf("done of occasion %0d", occasion), 20_000);
    if (done_beats.size() == 0) begin
      return;
    end
    beat = done_beats.pop_front();
    expect_int("done occasion", beat.occasion, occasion);
    expect_int("done slot", beat.bin >> 1, slot);
    expect_int("done error", beat.bin & 1, int'(error));
    checks++;
    if (beat.cycle < last_beat_cycle[occasion] + 6) begin
      fail($sformatf("done of occasion %0d at %0d, last power beat at %0d",
                     occasion, beat.cycle, last_beat_cycle[occasion]));
    end
    if (after_stream) begin
      checks++;
      if (beat.cycle != stream_end_cycle + 1) begin
        fail($sformatf("held done of occasion %0d at %0d, stream ended at %0d",
                       occasion, beat.cycle, stream_end_cycle));
      end
    end
    $display("[%0d] done occasion %0d slot %0d error %0d", beat.cycle, occasion, slot, error);
  endtask

  task automatic stream(int occasion, string label);
    beat_t beat;
    int    bin;
    int    mismatches = 0;
    profile_beats.delete();
    @(posedge clk);
    cmd_in <= {CMD_STREAM, 2'(occasion), 27'd0};
    @(posedge clk);
    cmd_in <= '0;
    wait_for_beats(profile_beats, 256, label, 1000);
    for (int i = 0; i < 256 && profile_beats.size() > 0; i++) begin
      beat = profile_beats.pop_front();
      bin  = (i % 2 == 0) ? i / 2 : 128 + i / 2;
      checks++;
      if (beat.occasion != occasion || beat.bin != bin || beat.sum != beam_sum(occasion, bin)) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s beat %0d: occasion %0d bin %0d sum 0x%0h, expected %0d %0d 0x%0h",
                         label, i, beat.occasion, beat.bin, beat.sum, occasion, bin,
                         beam_sum(occasion, bin)));
        end
      end
      if (i > 0 && beat.cycle != stream_end_cycle + 1) begin
        fail($sformatf("%s beat %0d at cycle %0d after %0d", label, i, beat.cycle,
                       stream_end_cycle));
      end
      stream_end_cycle = beat.cycle;
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d beats wrong in total", label, mismatches));
    end
    $display("[%0d] %s: 256 profile beats of occasion %0d checked, %0d wrong", cycle, label,
             occasion, mismatches);
  endtask

  task automatic cancel(int occasion, int peak, int unsigned coef [KERNEL_TAPS],
                        output int latency);
    longint unsigned peak_power [BEAMS];
    longint unsigned expected [KERNEL_TAPS];
    beat_t           beat;
    int              previous = 0;

    // Reference
    for (int b = 0; b < BEAMS; b++) begin
      peak_power[b] = profile[occasion][b][peak];
    end
    for (int d = -8; d <= 8; d++) begin
      int bin;
      bin = (peak + d) & 255;
      for (int b = 0; b < BEAMS; b++) begin
        longint unsigned reduction;
        reduction = (peak_power[b] * coef[d + 8]) >> 16;
        profile[occasion][b][bin] = (profile[occasion][b][bin] > reduction)
                                  ? profile[occasion][b][bin] - reduction : 0;
      end
      expected[d + 8] = beam_sum(occasion, (peak + d) & 255);
    end

    // CANCEL and 17 COEF beats on consecutive cycles
    updated_beats.delete();
    @(posedge clk);
    cmd_in <= {CMD_CANCEL, 2'(occasion), 19'd0, 8'(peak)};
    for (int i = 0; i < KERNEL_TAPS; i++) begin
      @(posedge clk);
      cmd_in <= {CMD_COEF, 2'(occasion), 6'd0, 5'(i), 16'(coef[i])};
    end
    @(posedge clk);
    cmd_in <= '0;

    wait_for_beats(updated_beats, KERNEL_TAPS, "updated sums", 1000);
    latency = -1;
    for (int i = 0; i < KERNEL_TAPS && updated_beats.size() > 0; i++) begin
      beat = updated_beats.pop_front();
      expect_int($sformatf("updated sum %0d occasion", i), beat.occasion, occasion);
      expect_int($sformatf("updated sum %0d bin", i), beat.bin, (peak + i - 8) & 255);
      expect_equal($sformatf("updated sum %0d value", i), beat.sum, expected[i]);
      if (i == 0) begin
        latency = beat.cycle - cancel_cycle;
      end else if (beat.cycle != previous + 4) begin
        fail($sformatf("updated sum %0d at %0d, previous at %0d", i, beat.cycle, previous));
      end
      previous = beat.cycle;
    end
    checks++;
    if (latency < 0 || latency > latency_limit) begin
      fail($sformatf("CANCEL to first updated sum took %0d cycles, limit %0d", latency,
                     latency_limit));
    end
    $display("[%0d] cancellation occasion %0d peak bin %0d: 17 updated sums checked, latency %0d",
             cycle, occasion, peak, latency);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int unsigned coef_a [KERNEL_TAPS];
  int unsigned coef_b [KERNEL_TAPS];
  int          latency_a;
  int          latency_b;

  // Plusargs that make a check fail on purpose: corrupt_reference,
  // provoke_overlap and latency_limit=N
  initial begin
    void'($urandom(32'd7));
    corrupt_reference = $test$plusargs("corrupt_reference");
    provoke_overlap   = $test$plusargs("provoke_overlap");
    void'($value$plusargs("latency_limit=%d", latency_limit));
    for (int o = 0; o < OCCASIONS; o++) begin
      last_beat_cycle[o] = 0;
    end
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Slot 5: occasions 0 and 1, two repetitions. The stream of occasion 0
    // starts while the last transform of occasion 1 drains (eight transforms
    // after that of occasion 0), so the done beat of occasion 1 must wait for
    // the end of the stream.
    plan_slot(5, 2, 0, 2, 0, 1'b0);
    for (int t = planned - 16; t < planned; t++) begin
      if (plan[t].occasion == 1) begin
        plan[t].error = 1'b1;
      end
    end
    fork
      run_lanes();
      begin
        expect_done(0, 5, 1'b0, 1'b0);
        wait_until(cycle + 8 * 256 / LANES - 150);
        if (corrupt_reference) begin
          profile[0][3][77] += 1;
        end
        stream(0, "slot 5 occasion 0");
        expect_done(1, 5, 1'b1, 1'b1);
      end
    join

    // Occasion 0 is cancelled while occasion 2 accumulates. Saturation needs
    // more than 16 repetitions of full-scale power, beyond the 12 of the
    // specification, so occasion 2 runs 17. The profile sees only the first
    // and last flags of the descriptors.
    for (int i = 0; i < KERNEL_TAPS; i++) begin
      coef_a[i] = $urandom() & 32'hFFFF;
    end
    coef_a[8] = 32'hFFFF;
    coef_a[0] = 0;
    plan_slot(6, 1, 2, 17, 1, 1'b0);
    fork
      run_lanes();
      begin
        if (provoke_overlap) begin
          wait_until(cycle + 2000);
          stream(2, "occasion 2 while it accumulates");
        end
        cancel(0, 3, coef_a, latency_a);
        stream(0, "occasion 0 after cancellation");
        stream(1, "slot 5 occasion 1");
      end
    join
    expect_done(2, 6, 1'b0, 1'b0);
    stream(2, "slot 6 occasion 2 saturated");
    expect_equal("reference below the limit", profile[2][0][0], PROFILE_MAX - 1);
    expect_equal("reference at the limit", profile[2][0][2], PROFILE_MAX);

    for (int i = 0; i < KERNEL_TAPS; i++) begin
      coef_b[i] = $urandom() & 32'hFFFF;
    end
    cancel(2, 250, coef_b, latency_b);
    stream(2, "occasion 2 after cancellation");

    // Slot 7 overwrites occasion 0 in one repetition, with pauses in the lane
    // output
    gaps = 1'b1;
    plan_slot(7, 1, 0, 1, 0, 1'b0);
    run_lanes();
    expect_done(0, 7, 1'b0, 1'b0);
    stream(0, "slot 7 occasion 0");

    repeat (20) @(posedge clk);
    checks++;
    if (done_beats.size() != 0 || profile_beats.size() != 0 || updated_beats.size() != 0) begin
      fail($sformatf("unexpected beats: %0d done, %0d profile, %0d updated", done_beats.size(),
                     profile_beats.size(), updated_beats.size()));
    end

    $display("cancel_latency_cycles %0d %0d (limit %0d)", latency_a, latency_b, latency_limit);
    $display("checks %0d errors %0d cycles %0d", checks, errors, cycle);
    if (errors != 0) begin
      $fatal(1, "slice_profile_tb FAILED");
    end
    $display("slice_profile_tb PASSED");
    $finish;
  end

endmodule
