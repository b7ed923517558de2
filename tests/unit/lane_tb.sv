// ============================================================================
// lane_tb.sv
// Unit test of one transform lane
// ============================================================================

`timescale 1ps/1ps

module lane_tb;

  localparam int PREAMBLE_CASE   = 8;
  localparam int PREAMBLES       = 10;
  localparam int TRANSFORMS      = PREAMBLE_CASE + PREAMBLES;
  localparam int BEATS           = 70;
  localparam int SAMPLES         = 256;
  localparam int TABLE_WORDS     = 139;
  localparam int TOTAL           = TRANSFORMS * SAMPLES;
  localparam int PAUSE_CASE      = 2;
  localparam int PAUSE_AFTER     = 20;
  localparam int PAUSE_CYCLES    = 3000;
  localparam int GAP_CASE        = 4;
  localparam int SATURATION_CASE = 5;
  localparam int TABLE_READS     = 8;
  localparam int FORWARD_GAPS    = 6;
  localparam int TIMEOUT_CYCLES  = 5000 * TRANSFORMS;
  localparam int NO_PEAK         = 'h100;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] table_words      [TABLE_WORDS];
  logic [31:0] saturating_words [TABLE_WORDS];
  logic [63:0] beats            [TRANSFORMS * BEATS];
  logic [7:0]  roots            [TRANSFORMS];
  logic [31:0] samples          [TOTAL];
  logic [47:0] results          [TOTAL];
  logic [27:0] powers_expected  [TOTAL];
  logic [8:0]  peaks            [TRANSFORMS];

  string folder;

  // A vector file must hold exactly the expected number of words
  function automatic bit complete(input string name, input int words);
    int    handle;
    int    lines;
    string text;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $display("lane_tb: missing vector file %s/%s (run tests/unit/lane_ref.py)", folder, name);
      return 1'b0;
    end
    lines = 0;
    while ($fgets(text, handle) != 0) begin
      lines++;
    end
    $fclose(handle);
    if (lines != words) begin
      $display("lane_tb: %s/%s holds %0d words, expected %0d", folder, name, lines, words);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #339 clk = ~clk;

  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [63:0] beat_data = '0;
  logic        beat_first = 1'b0;
  logic [7:0]  beat_root = '0;
  logic        table_write = 1'b0;
  logic        table_read = 1'b0;
  logic [7:0]  table_addr = '0;
  logic [31:0] table_wdata = '0;
  logic [31:0] table_rdata;
  logic        table_rdata_valid;
  logic        idle;
  logic        x_valid;
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic        x_ready;
  logic        out_valid;
  logic [23:0] out_re;
  logic [23:0] out_im;
  logic [7:0]  out_position;
  logic        power_valid;
  logic [27:0] power;
  logic [7:0]  power_position;

  lane_rotator u_rotator (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .root              (beat_root),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata),
    .table_rdata_valid (table_rdata_valid),
    .idle              (idle),
    .x_valid           (x_valid),
    .x_re              (x_re),
    .x_im              (x_im),
    .x_ready           (x_ready)
  );

  lane_ifft u_ifft (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .in_valid     (x_valid),
    .in_ready     (x_ready),
    .in_re        (x_re),
    .in_im        (x_im),
    .out_valid    (out_valid),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_position (out_position)
  );

  lane_power u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (out_valid),
    .in_re          (out_re),
    .in_im          (out_im),
    .in_position    (out_position),
    .power_valid    (power_valid),
    .power          (power),
    .power_position (power_position)
  );

  // A second transform takes the expected rotator samples one at a time,
  // first with random gaps and then at full rate with one gap of DEPTH - 1
  // cycles before sample 128. That gap ends the last difference of the stage
  // of that DEPTH in the cycle that stores its next input, so the head word is
  // forwarded. The beat-paced lane above does not reach these timings.
  logic        direct_valid = 1'b0;
  logic [15:0] direct_re = '0;
  logic [15:0] direct_im = '0;
  logic        direct_ready;
  logic        direct_out_valid;
  logic [23:0] direct_out_re;
  logic [23:0] direct_out_im;
  logic [7:0]  direct_out_position;

  lane_ifft u_ifft_direct (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .in_valid     (direct_valid),
    .in_ready     (direct_ready),
    .in_re        (direct_re),
    .in_im        (direct_im),
    .out_valid    (direct_out_valid),
    .out_re       (direct_out_re),
    .out_im       (direct_out_im),
    .out_position (direct_out_position)
  );

  // ==========================================================================
  // Checkers
  // ==========================================================================

  int cycle;
  int rotated_count;
  int bin_count;
  int power_count;
  int rotated_errors;
  int bin_errors;
  int power_errors;
  int table_errors;
  int direct_count;
  int direct_errors;
  int table_reads;
  int handshake_errors;
  int last_previous_result;
  int pause_start;
  int pause_end;
  int previous_results_in_pause;
  logic [31:0] table_expected [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The zero samples of the rotator are only checked where undefined read
  // data is not zero: in Verilator build with --x-assign unique and
  // --x-initial unique and run with +verilator+rand+reset+2.
  always @(posedge clk) begin
    if (rst_n && x_valid) begin
      if (rotated_count >= TOTAL || {x_im, x_re} !== samples[rotated_count]) begin
        if (rotated_errors < 5) begin
          $display("lane_tb: rotator sample %0d is %h, expected %h", rotated_count, {x_im, x_re},
                   samples[rotated_count % TOTAL]);
        end
        rotated_errors <= rotated_errors + 1;
      end
      rotated_count <= rotated_count + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (bin_count >= TOTAL || {out_im, out_re} !== results[bin_count]
          || out_position !== 8'(bin_count)) begin
        if (bin_errors < 5) begin
          $display("lane_tb: transform output %0d (position %0d) is %h, expected %h", bin_count,
                   out_position, {out_im, out_re}, results[bin_count % TOTAL]);
        end
        bin_errors <= bin_errors + 1;
      end
      if (bin_count / SAMPLES == PAUSE_CASE - 1) begin
        last_previous_result <= cycle;
        if (pause_start != 0 && pause_end == 0) begin
          previous_results_in_pause <= previous_results_in_pause + 1;
        end
      end
      bin_count <= bin_count + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && direct_out_valid) begin
      if (direct_count >= 2 * TOTAL || {direct_out_im, direct_out_re} !== results[direct_count % TOTAL]
          || direct_out_position !== 8'(direct_count)) begin
        if (direct_errors < 5) begin
          $display("lane_tb: direct transform output %0d (position %0d) is %h, expected %h",
                   direct_count, direct_out_position, {direct_out_im, direct_out_re},
                   results[direct_count % TOTAL]);
        end
        direct_errors <= direct_errors + 1;
      end
      direct_count <= direct_count + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && power_valid) begin
      if (power_count >= TOTAL || power !== powers_expected[power_count]
          || power_position !== 8'(power_count)) begin
        if (power_errors < 5) begin
          $display("lane_tb: power %0d (position %0d) is %h, expected %h", power_count,
                   power_position, power, powers_expected[power_count % TOTAL]);
        end
        power_errors <= power_errors + 1;
      end
      power_count <= power_count + 1;
    end
  end

  // Strongest bin of each transform from the lane's own power, lowest bin on
  // a tie. A preamble transform must peak at the bin of its cyclic shift.
  function automatic logic [7:0] bin_of(input logic [7:0] position);
    for (int i = 0; i < 8; i++) begin
      bin_of[i] = position[7 - i];
    end
  endfunction

  int          peak_checks;
  int          peak_errors;
  logic [27:0] strongest;
  logic [7:0]  strongest_bin;
  logic        take_power;
  logic [27:0] best_power;
  logic [7:0]  best_bin;

  assign take_power = power_count % SAMPLES == 0 || power > strongest
                      || (power == strongest && bin_of(power_position) < strongest_bin);
  assign best_power = take_power ? power : strongest;
  assign best_bin   = take_power ? bin_of(power_position) : strongest_bin;

  always @(posedge clk) begin
    if (rst_n && power_valid && power_count < TOTAL) begin
      strongest     <= best_power;
      strongest_bin <= best_bin;
      if (power_count % SAMPLES == SAMPLES - 1 && peaks[power_count / SAMPLES] != 9'(NO_PEAK)) begin
        peak_checks <= peak_checks + 1;
        if (best_bin !== peaks[power_count / SAMPLES][7:0]) begin
          $display("lane_tb: transform %0d (root %0d) peaks at bin %0d with power %0d, expected bin %0d",
                   power_count / SAMPLES, roots[power_count / SAMPLES], best_bin, best_power,
                   peaks[power_count / SAMPLES]);
          peak_errors <= peak_errors + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && table_rdata_valid) begin
      if (table_expected.size() == 0 || table_rdata !== table_expected[0]) begin
        $display("lane_tb: table read returned %h", table_rdata);
        table_errors <= table_errors + 1;
      end
      if (table_expected.size() != 0) begin
        void'(table_expected.pop_front());
      end
      table_reads <= table_reads + 1;
    end
  end

  // The lane never pushes back on the rotator
  always @(posedge clk) begin
    if (rst_n && (!x_ready || !direct_ready)) begin
      handshake_errors <= handshake_errors + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Stimulus changes just after the falling edge, and a handshake is judged
  // there from the settled ready, so that no process races the rising edge.
  task automatic settle();
    #1;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    settle();
  endtask

  task automatic table_access(input logic write, input logic [7:0] address, input logic [31:0] word);
    table_write = write;
    table_read  = !write;
    table_addr  = address;
    table_wdata = word;
    if (!write) begin
      table_expected.push_back(word);
    end
    next_cycle();
    table_write = 1'b0;
    table_read  = 1'b0;
  endtask

  task automatic load_table(input logic [31:0] words [TABLE_WORDS]);
    for (int address = 0; address < TABLE_WORDS; address++) begin
      table_access(1'b1, 8'(address), words[address]);
    end
  endtask

  task automatic wait_idle();
    while (!idle) begin
      next_cycle();
    end
  endtask

  task automatic idle_cycles(input int count);
    beat_valid = 1'b0;
    repeat (count) next_cycle();
  endtask

  // A table access given here arrives in the same cycle as the beat, against
  // the idle rule, to show that the two never share the SRAM port.
  task automatic send_beat(input int transform, input int pair, input int table_op = 0,
                           input logic [7:0] address = '0);
    beat_valid = 1'b1;
    beat_data  = beats[transform * BEATS + pair];
    beat_first = pair == 0;
    beat_root  = (pair == 0) ? roots[transform] : 8'hxx;
    if (table_op != 0) begin
      table_write = table_op == 2;
      table_read  = table_op == 1;
      table_addr  = address;
      table_wdata = table_words[address];
      if (table_op == 1) begin
        table_expected.push_back(table_words[address]);
      end
    end
    settle();
    while (!beat_ready) begin
      next_cycle();
      table_write = 1'b0;
      table_read  = 1'b0;
    end
    next_cycle();
    table_write = 1'b0;
    table_read  = 1'b0;
    beat_valid  = 1'b0;
  endtask

  task automatic send_transform(input int transform);
    for (int pair = 0; pair < BEATS; pair++) begin
      if (transform == PAUSE_CASE && pair == PAUSE_AFTER) begin
        pause_start = cycle;
        idle_cycles(PAUSE_CYCLES);
        pause_end = cycle;
      end
      if (transform == GAP_CASE) begin
        if ($urandom_range(2) == 0) begin
          idle_cycles($urandom_range(1, 5));
        end
        if (pair == 30) begin
          table_access(1'b0, 8'd5, table_words[5]);
        end
        if (pair == 40) begin
          table_access(1'b1, 8'd7, table_words[7]);
          table_access(1'b0, 8'd7, table_words[7]);
        end
      end
      if (transform == GAP_CASE && pair == 50) begin
        send_beat(transform, pair, 1, 8'd9);
      end else if (transform == GAP_CASE && pair == 60) begin
        send_beat(transform, pair, 2, 8'd11);
      end else if (transform == GAP_CASE && pair == 61) begin
        send_beat(transform, pair, 1, 8'd11);
      end else begin
        send_beat(transform, pair);
      end
    end
  endtask

  int failures;
  int checks;

  task automatic check(input bit passed, input string name);
    checks++;
    if (!passed) begin
      failures++;
    end
    $display("lane_tb: %s %s", passed ? "pass" : "FAIL", name);
  endtask

  initial begin
    bit complete_files;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/lane";
    end
    complete_files = complete("lane_table.hex", TABLE_WORDS);
    complete_files &= complete("lane_table_saturating.hex", TABLE_WORDS);
    complete_files &= complete("lane_beats.hex", TRANSFORMS * BEATS);
    complete_files &= complete("lane_roots.hex", TRANSFORMS);
    complete_files &= complete("lane_rotated.hex", TOTAL);
    complete_files &= complete("lane_bins.hex", TOTAL);
    complete_files &= complete("lane_power.hex", TOTAL);
    complete_files &= complete("lane_peaks.hex", TRANSFORMS);
    if (!complete_files) begin
      $fatal(1, "lane_tb: 0 passed, 1 failed");
    end
    $readmemh({folder, "/lane_table.hex"}, table_words);
    $readmemh({folder, "/lane_table_saturating.hex"}, saturating_words);
    $readmemh({folder, "/lane_beats.hex"}, beats);
    $readmemh({folder, "/lane_roots.hex"}, roots);
    $readmemh({folder, "/lane_rotated.hex"}, samples);
    $readmemh({folder, "/lane_bins.hex"}, results);
    $readmemh({folder, "/lane_power.hex"}, powers_expected);
    $readmemh({folder, "/lane_peaks.hex"}, peaks);

    repeat (8) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // Table load and read-back
    load_table(table_words);
    table_access(1'b0, 8'd0, table_words[0]);
    table_access(1'b0, 8'd1, table_words[1]);
    table_access(1'b0, 8'd69, table_words[69]);
    table_access(1'b0, 8'd138, table_words[138]);
    repeat (4) next_cycle();

    // Transforms on the standard table
    for (int transform = 0; transform < SATURATION_CASE; transform++) begin
      send_transform(transform);
    end

    // Saturation case on its own table
    wait_idle();
    load_table(saturating_words);
    for (int transform = SATURATION_CASE; transform < PREAMBLE_CASE; transform++) begin
      send_transform(transform);
    end

    // Standard preambles on the standard table again
    wait_idle();
    load_table(table_words);
    for (int transform = PREAMBLE_CASE; transform < TRANSFORMS; transform++) begin
      send_transform(transform);
    end
  end

  initial begin
    wait (rst_n);
    for (int index = 0; index < TOTAL; index++) begin
      next_cycle();
      while ($urandom_range(1) == 0) begin
        direct_valid = 1'b0;
        repeat ($urandom_range(1, 4)) next_cycle();
      end
      direct_valid = 1'b1;
      direct_re    = samples[index][15:0];
      direct_im    = samples[index][31:16];
    end
    for (int index = 0; index < TOTAL; index++) begin
      next_cycle();
      if (index % SAMPLES == 128 && index / SAMPLES < FORWARD_GAPS) begin
        direct_valid = 1'b0;
        repeat ((64 >> (index / SAMPLES)) - 1) next_cycle();
      end
      direct_valid = 1'b1;
      direct_re    = samples[index][15:0];
      direct_im    = samples[index][31:16];
    end
    next_cycle();
    direct_valid = 1'b0;
  end

  initial begin
    wait (rst_n);
    while ((power_count < TOTAL || direct_count < 2 * TOTAL) && cycle < TIMEOUT_CYCLES) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    check(rotated_count == TOTAL && rotated_errors == 0,
          $sformatf("rotator samples (%0d of %0d, %0d wrong)", rotated_count, TOTAL, rotated_errors));
    check(bin_count == TOTAL && bin_errors == 0,
          $sformatf("transform outputs (%0d of %0d, %0d wrong)", bin_count, TOTAL, bin_errors));
    check(power_count == TOTAL && power_errors == 0,
          $sformatf("powers (%0d of %0d, %0d wrong)", power_count, TOTAL, power_errors));
    check(direct_count == 2 * TOTAL && direct_errors == 0,
          $sformatf("transform with sample gaps (%0d of %0d, %0d wrong)", direct_count, 2 * TOTAL,
                    direct_errors));
    check(table_reads == TABLE_READS && table_errors == 0 && table_expected.size() == 0,
          $sformatf("table reads (%0d of %0d, %0d wrong)", table_reads, TABLE_READS, table_errors));
    check(pause_end != 0 && last_previous_result > pause_start && last_previous_result < pause_end,
          $sformatf("previous transform drained in pause (last result at cycle %0d, pause %0d to %0d, %0d results in pause)",
                    last_previous_result, pause_start, pause_end, previous_results_in_pause));
    check(peak_checks == PREAMBLES && peak_errors == 0,
          $sformatf("preamble power peaks at the cyclic shift's bin (%0d of %0d right, %0d wrong)",
                    peak_checks - peak_errors, PREAMBLES, peak_errors));
    check(handshake_errors == 0, "lane input never pushed back");
    check(idle, "rotator idle at the end");

    $display("lane_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "lane_tb: failed");
    end
    $finish;
  end

endmodule
