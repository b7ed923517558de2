// ============================================================================
// prach_tb.sv
// Self-checking top-level testbench of prach_top
// ============================================================================

`timescale 1ns/1ps

module prach_tb;

  import prach_pkg::*;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int  RESCAN_LIMIT        = 20;
  localparam int  RST_MIN_CYCLES      = 64;
  localparam int  RING_RST_MIN_CYCLES = 16;
  localparam real RING_PERIOD_NS      = 4.0;
  localparam int  RESET_EDGES         = 4;
  localparam int  SERVED_CYCLES       = 16;
  localparam real WATCHDOG_NS         = 100000.0;
  localparam real RUN_LIMIT_NS        = 2000000.0;
  localparam real QUIET_NS            = 1000.0;
  localparam int  CONFIG_DEPTH        = 4096;
  localparam int  WINDOW              = 4;
  localparam int  PAUSE_BEATS         = 35;
  localparam int  OFFER_CYCLES        = 300;
  localparam int  DONE_CYCLES         = 1000;
  localparam int  TIMEOUT_UNIT        = 256;
  localparam int  PARTIAL_BEATS       = 101;

  localparam logic [11:0] ROOT0        = 12'h000;
  localparam logic [11:0] OCC_COUNT    = 12'h004;
  localparam logic [11:0] REP_COUNT    = 12'h005;
  localparam logic [11:0] COMMIT       = 12'h006;
  localparam logic [11:0] ACTIVE       = 12'h007;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] ACTIVE_COUNT = 12'h009;
  localparam logic [11:0] TABLE_ADDR   = 12'h00A;
  localparam logic [11:0] TABLE_DATA   = 12'h00B;
  localparam logic [11:0] LANE_IDLE    = 12'h00C;

  localparam logic [15:0] DET_WINDOW      = 16'h4000;
  localparam logic [15:0] DET_THR_MULT    = 16'h4001;
  localparam logic [15:0] DET_THR_MIN     = 16'h4002;
  localparam logic [15:0] DET_MAX_DET     = 16'h4003;
  localparam logic [15:0] DET_TIMEOUT     = 16'h4004;
  localparam logic [15:0] DET_KERNEL_ADDR = 16'h4005;
  localparam logic [15:0] DET_KERNEL_HI   = 16'h4006;
  localparam logic [15:0] DET_KERNEL_LO   = 16'h4007;
  localparam logic [15:0] DET_RTT0        = 16'h4008;
  localparam logic [15:0] DET_STATUS      = 16'h400C;
  localparam logic [15:0] DET_BUSY        = 16'h400D;

  localparam logic [15:0] TIMEOUT_RESET   = 16'h0100;

  localparam logic [3:0] ERROR_STREAM_TIMEOUT = 4'd3;
  localparam logic [3:0] ERROR_CANCEL_TIMEOUT = 4'd4;

  // A time-out that cuts every answer in full flow finds a beat of each
  // slice in the combiner, so the error report names no slice short.
  localparam logic [3:0] SHORT_IN_FLOW = 4'b0000;
  localparam int         TIMER_SPREAD  = 16;

  localparam logic [15:0] TOP_ID      = 16'h5000;
  localparam logic [15:0] TOP_SCRATCH = 16'h5001;
  localparam logic [15:0] TOP_QUEUE   = 16'h5002;

  function automatic logic [15:0] slice_reg(input int slice, input logic [11:0] offset);
    return {4'(slice), offset};
  endfunction

  function automatic logic [15:0] all_slices(input logic [11:0] offset);
    return {TARGET_ALL_SLICES, offset};
  endfunction

  // ==========================================================================
  // Ports and instances
  // ==========================================================================

  logic                 clk;
  logic                 rst_n;
  logic                 ring_clk;
  logic                 ring_rst_n;
  logic [SLICES-1:0]    smp_valid;
  logic [SLICES-1:0]    smp_ready;
  logic [63:0]          smp_data [SLICES];
  logic [TAG_W-1:0]     smp_tag  [SLICES];
  logic                 rpt_valid;
  logic                 rpt_ready;
  logic [REPORT_W-1:0]  rpt_data;
  logic [RING_W-1:0]    ring_in_data;
  logic                 ring_in_frame;
  logic [RING_W-1:0]    ring_out_data;
  logic                 ring_out_frame;
  logic [CHAINS-1:0]    scan_out;
  logic [SLICES-1:0]    stream_run;

  prach_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp0_valid     (smp_valid[0]),
    .smp0_ready     (smp_ready[0]),
    .smp0_data      (smp_data[0]),
    .smp0_tag       (smp_tag[0]),
    .smp1_valid     (smp_valid[1]),
    .smp1_ready     (smp_ready[1]),
    .smp1_data      (smp_data[1]),
    .smp1_tag       (smp_tag[1]),
    .smp2_valid     (smp_valid[2]),
    .smp2_ready     (smp_ready[2]),
    .smp2_data      (smp_data[2]),
    .smp2_tag       (smp_tag[2]),
    .smp3_valid     (smp_valid[3]),
    .smp3_ready     (smp_ready[3]),
    .smp3_data      (smp_data[3]),
    .smp3_tag       (smp_tag[3]),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  ring_bfm u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  stream_driver u_stream0 (
    .clk       (clk),
    .run       (stream_run[0]),
    .smp_valid (smp_valid[0]),
    .smp_ready (smp_ready[0]),
    .smp_data  (smp_data[0]),
    .smp_tag   (smp_tag[0])
  );

  stream_driver u_stream1 (
    .clk       (clk),
    .run       (stream_run[1]),
    .smp_valid (smp_valid[1]),
    .smp_ready (smp_ready[1]),
    .smp_data  (smp_data[1]),
    .smp_tag   (smp_tag[1])
  );

  stream_driver u_stream2 (
    .clk       (clk),
    .run       (stream_run[2]),
    .smp_valid (smp_valid[2]),
    .smp_ready (smp_ready[2]),
    .smp_data  (smp_data[2]),
    .smp_tag   (smp_tag[2])
  );

  stream_driver u_stream3 (
    .clk       (clk),
    .run       (stream_run[3]),
    .smp_valid (smp_valid[3]),
    .smp_ready (smp_ready[3]),
    .smp_data  (smp_data[3]),
    .smp_tag   (smp_tag[3])
  );

  report_monitor u_report (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_tag   ({smp_tag[3], smp_tag[2], smp_tag[1], smp_tag[0]}),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test;
  string       step;
  string       case_dir;
  real         period_ns;
  real         ring_phase_ns;
  real         progress_ns;
  int          rescan_max;

  logic [47:0] writes [CONFIG_DEPTH];
  int          config_length;
  int          mid_first;
  int          mid_length;
  logic [7:0]  slot_codes [64];
  int          slot_count;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (test %s, %s, %0t)", message, test, step, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic int helper_errors();
    return u_ring.errors + u_report.errors + u_stream0.errors + u_stream1.errors
         + u_stream2.errors + u_stream3.errors;
  endfunction

  function automatic void check_helpers();
    if (helper_errors() > 0)
      fail($sformatf("%0d failed checks in the ring, stream or report helpers", helper_errors()));
  endfunction

  task automatic pass();
    u_ring.wait_lost();
    check_helpers();
`ifdef ANSWER_FAULTS
    print_waits();
`endif
    $display("NOTE longest answer on the ring %0d cycles", u_ring.longest_answer);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void begin_step(input string name);
    step        = name;
    u_ring.step = name;
    progress_ns = $realtime;
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  task automatic drive_clk();
    forever #(period_ns / 2.0) clk = ~clk;
  endtask

  // ring_clk keeps its 4.0 ns period. Against the 0.678 ns clk its edge moves
  // by 68 ps a cycle, so the phase sweeps the whole clk period every 10
  // ring cycles.
  task automatic drive_ring_clk();
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  endtask

  function automatic real latest_activity();
    real latest;
    latest = progress_ns;
    if (u_ring.last_activity_ns > latest)    latest = u_ring.last_activity_ns;
    if (u_report.last_activity_ns > latest)  latest = u_report.last_activity_ns;
    if (u_stream0.last_activity_ns > latest) latest = u_stream0.last_activity_ns;
    if (u_stream1.last_activity_ns > latest) latest = u_stream1.last_activity_ns;
    if (u_stream2.last_activity_ns > latest) latest = u_stream2.last_activity_ns;
    if (u_stream3.last_activity_ns > latest) latest = u_stream3.last_activity_ns;
    return latest;
  endfunction

  task automatic watchdog();
    forever begin
      #1000.0;
      if ($realtime - latest_activity() > WATCHDOG_NS)
        fail("watchdog: no beat, report or ring frame for 100 us");
      if ($realtime > RUN_LIMIT_NS)
        fail("watchdog: run exceeded 2 ms of simulated time");
      if (helper_errors() > 0)
        check_helpers();
    end
  endtask

  // smpN_ready and rpt_valid must be low from the fourth clk edge after rst_n
  // falls until its release. A value sampled at an edge was driven by the
  // edge before, so the check starts at the fifth. An edge at the instant of
  // the assertion does not count.
  int  core_reset_edges;
  real core_reset_ns;

  always @(posedge clk) begin
    if (rst_n !== 1'b0)
      core_reset_edges = 0;
    else if ($realtime > core_reset_ns)
      core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges > RESET_EDGES) begin
      if (smp_ready !== '0)
        fail($sformatf("smpN_ready is %b after %0d clk edges of rst_n", smp_ready,
                       core_reset_edges - 1));
      if (rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid is %b after %0d clk edges of rst_n", rpt_valid,
                       core_reset_edges - 1));
    end
  end

  // Ingress error flag of the end reports, by slot and occasion, where a run
  // sets one: 0 or 1, or -1 for none
  int    flag_expected [16][OCCASIONS];
  string flag_cause    [16][OCCASIONS];
  int    flags_checked;

  always @(posedge clk)
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_data[41:40] == REPORT_END
        && flag_expected[rpt_data[45:42]][rpt_data[47:46]] >= 0) begin
      flags_checked++;
      if (int'(rpt_data[21]) != flag_expected[rpt_data[45:42]][rpt_data[47:46]])
        fail($sformatf("end report of slot %0d, occasion %0d has ingress error flag %0d, not %0d (%s)",
                       rpt_data[45:42], rpt_data[47:46], rpt_data[21],
                       flag_expected[rpt_data[45:42]][rpt_data[47:46]],
                       flag_cause[rpt_data[45:42]][rpt_data[47:46]]));
    end

  function automatic void expect_flag(input int slot, input int occasion, input int flag,
                                      input string cause);
    flag_expected[slot][occasion] = flag;
    flag_cause[slot][occasion]    = cause;
  endfunction

`ifdef ANSWER_FAULTS
  `include "answer_faults.svh"
`endif

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'($urandom % 10000) / 10000.0;
  endfunction

  task automatic power_on();
    begin_step("power-on reset");
    core_reset_ns = $realtime;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      wait_clk(RST_MIN_CYCLES);
      wait_ring(RING_RST_MIN_CYCLES);
    join
    #(random_ns(0.2, 3.8));
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // First request 16 ring cycles after the release
    wait_ring(SERVED_CYCLES);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_writes(input string path, input int base, output int length);
    for (int i = base; i < CONFIG_DEPTH; i++)
      writes[i] = 48'hFFFF_FFFF_FFFE;
    $readmemh(path, writes, base);
    length = -1;
    for (int i = base; i < CONFIG_DEPTH && length < 0; i++) begin
      if (writes[i] == '1)
        length = i - base;
      else if (writes[i] == 48'hFFFF_FFFF_FFFE)
        fail($sformatf("%s is missing or ends without its sentinel", path));
    end
    if (length <= 0)
      fail($sformatf("%s holds no writes", path));
  endtask

  // Loading sets each stream's stop to its new length, so the streams are
  // halted first to keep a run that follows another case from resuming.
  task automatic load_case(input string name);
    begin_step({"loading case ", name});
    stream_run = '0;
    case_dir = {"tests/cases/", name, "/"};
    load_writes({case_dir, "config.hex"}, 0, config_length);
    mid_first  = config_length + 1;
    mid_length = 0;

    u_stream0.load({case_dir, "stream0.hex"});
    u_stream1.load({case_dir, "stream1.hex"});
    u_stream2.load({case_dir, "stream2.hex"});
    u_stream3.load({case_dir, "stream3.hex"});
    u_report.load({case_dir, "expected.hex"});

    for (int i = 0; i < 64; i++)
      slot_codes[i] = 8'hFE;
    $readmemh({case_dir, "slots.hex"}, slot_codes);
    slot_count = -1;
    for (int i = 0; i < 64 && slot_count < 0; i++)
      if (slot_codes[i] == 8'hFF)
        slot_count = i;
      else if (slot_codes[i] == 8'hFE)
        fail({case_dir, "slots.hex is missing or ends without its sentinel"});
    check_helpers();
    $display("NOTE case %s: %0d writes, %0d slots, %0d beats on stream 0, %0d reports",
             name, config_length, slot_count, u_stream0.length, u_report.count);
  endtask

  function automatic bit slots_normal();
    for (int i = 0; i < slot_count; i++)
      if (slot_codes[i] != 8'h00)
        return 1'b0;
    return 1'b1;
  endfunction

  // Ordered writes, WINDOW deep
  task automatic perform_writes(input int first, input int count, input bit registers_only = 1'b0);
    int   seqs  [$];
    int   lines [$];
    int   seq;
    logic error;
    logic [31:0] data;
    for (int i = first; i < first + count; i++) begin
      if (registers_only && memory_write(writes[i][47:32]))
        continue;
      u_ring.wait_window(WINDOW);
      u_ring.issue(1'b1, writes[i][47:32], writes[i][31:0], seq);
      seqs.push_back(seq);
      lines.push_back(i);
    end
    foreach (seqs[i]) begin
      u_ring.await(seqs[i], error, data);
      if (error)
        fail($sformatf("configuration write %0d (%h <= %h) got an error response",
                       lines[i] - first, writes[lines[i]][47:32], writes[lines[i]][31:0]));
    end
  endtask

  task automatic configure();
    begin_step("configuration");
    perform_writes(0, config_length);
  endtask

  // The table and kernel SRAMs keep their contents through rst_n, so after a
  // core reset only the register writes of config.hex are repeated.
  function automatic bit memory_write(input logic [15:0] address);
    if (address[15:12] == TARGET_DETECTOR)
      return address[11:0] >= DET_KERNEL_ADDR[11:0] && address[11:0] <= DET_KERNEL_LO[11:0];
    return address[11:0] == TABLE_ADDR || address[11:0] == TABLE_DATA;
  endfunction

  task automatic reconfigure();
    begin_step("register writes of the configuration");
    perform_writes(0, config_length, 1'b1);
  endtask

  // config.hex ends with the kernel writes. In the long cases the first
  // occasion completes well after they end, so they are made while the
  // streams run, which keeps the runs short. KERNEL_LO is refused while an
  // occasion is in detection, so a kernel write made too late fails the run.
  function automatic int kernel_first();
    int first;
    first = config_length;
    while (first > 0 && writes[first - 1][47:44] == TARGET_DETECTOR
           && memory_write(writes[first - 1][47:32]))
      first--;
    return first;
  endfunction

  task automatic configure_before_kernels();
    begin_step("configuration up to the kernels");
    perform_writes(0, kernel_first());
  endtask

  task automatic write_kernels();
    begin_step("kernel writes during the streams");
    perform_writes(kernel_first(), config_length - kernel_first());
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Stream start, every slot or the first slots only
  task automatic start_streams(input int slots);
    u_stream0.rewind();
    u_stream1.rewind();
    u_stream2.rewind();
    u_stream3.rewind();
    u_stream0.stop = (slots > 0) ? u_stream0.mark_index(slots) : u_stream0.length;
    u_stream1.stop = (slots > 0) ? u_stream1.mark_index(slots) : u_stream1.length;
    u_stream2.stop = (slots > 0) ? u_stream2.mark_index(slots) : u_stream2.length;
    u_stream3.stop = (slots > 0) ? u_stream3.mark_index(slots) : u_stream3.length;
    stream_run = '1;
  endtask

  function automatic bit streams_finished();
    return u_stream0.finished && u_stream1.finished && u_stream2.finished && u_stream3.finished;
  endfunction

  function automatic int fewest_accepted();
    int fewest;
    fewest = u_stream0.accepted;
    if (u_stream1.accepted < fewest) fewest = u_stream1.accepted;
    if (u_stream2.accepted < fewest) fewest = u_stream2.accepted;
    if (u_stream3.accepted < fewest) fewest = u_stream3.accepted;
    return fewest;
  endfunction

  function automatic int stream_position(input int stream);
    case (stream)
      0:       return u_stream0.position;
      1:       return u_stream1.position;
      2:       return u_stream2.position;
      default: return u_stream3.position;
    endcase
  endfunction

  function automatic int stream_last_mark(input int stream);
    case (stream)
      0:       return u_stream0.last_mark;
      1:       return u_stream1.last_mark;
      2:       return u_stream2.last_mark;
      default: return u_stream3.last_mark;
    endcase
  endfunction

  task automatic wait_accepted(input int beats);
    int start;
    start = fewest_accepted();
    while (fewest_accepted() < start + beats) begin
      @(posedge clk);
      check_helpers();
    end
  endtask

  task automatic wait_traffic_done();
    begin_step("traffic");
    while (!streams_finished() || !u_report.complete()) begin
      @(posedge clk);
      check_helpers();
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The assertion instant is noted before the edge counters can see the
  // reset, so that an edge at that instant is never counted.
  task automatic assert_core_reset();
    stream_run = '0;
    u_report.mode = u_report.IGNORE;
    core_reset_ns = $realtime;
    rst_n = 1'b0;
  endtask

  task automatic assert_ring_reset();
    u_ring.reset_ns = $realtime;
    ring_rst_n = 1'b0;
  endtask

  // Two reads follow every release. A frame starts at the edge that samples
  // its first word. The early read is on the ring in the first ring cycle
  // after the release and starts at the second edge. The late read starts at
  // edge 17, the first that lies 16 cycles after the release.
  //
  // After ring_rst_n a frame that starts within 4 cycles of the release is
  // discarded without an answer, so the early read is left to the master's
  // time-out.
  task automatic release_with_reads(input bit core, input bit ring, input logic [15:0] address,
                                    output int early, output int late);
    if (core)
      rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
    u_ring.mark_release();
    u_ring.issue(1'b0, address, 32'h0, early, u_ring.release_cycle + 2);
    u_ring.issue(1'b0, address, 32'h0, late, u_ring.release_cycle + SERVED_CYCLES + 1);
    if (ring)
      u_ring.expect_lost(early);
    if (core)
      u_report.mode = u_report.FORBID;
  endtask

  // The late read must be served normally after either release, and its
  // data goes back to the caller.
  task automatic check_release(input bit ring, input int early, input int late,
                               output logic [31:0] data);
    logic        error;
    logic [31:0] early_data;
    u_ring.await(late, error, data);
    if (u_ring.req_first[early] != u_ring.release_cycle + 2
        || u_ring.req_first[late] != u_ring.release_cycle + SERVED_CYCLES + 1)
      fail($sformatf("the reads after the release started at edges %0d and %0d, not 2 and %0d",
                     u_ring.req_first[early] - u_ring.release_cycle,
                     u_ring.req_first[late] - u_ring.release_cycle, SERVED_CYCLES + 1));
    if (error)
      fail("a read 16 ring cycles after the release got an error response");
    // After rst_n the crossings can restart before the early read reaches
    // the core side, so an error and an ok answer are both allowed. It must
    // still be answered, and an ok answer must hold the late read's data.
    if (!ring) begin
      u_ring.await(early, error, early_data);
      if (!error && early_data != data)
        fail($sformatf("the early read after rst_n answered %h, the late one %h", early_data,
                       data));
    end
  endtask

  // Minimum lengths from the present instant. With both resets, rst_n is
  // released first and the reads follow ring_rst_n.
  task automatic minimum_reset(input bit core, input bit ring, input logic [15:0] address,
                               output int early, output int late);
    real core_ns;
    real ring_ns;
    core_ns = RST_MIN_CYCLES * period_ns;
    ring_ns = RING_RST_MIN_CYCLES * RING_PERIOD_NS;
    if (core)
      assert_core_reset();
    if (ring)
      assert_ring_reset();
    if (core && ring) begin
      #(core_ns);
      rst_n = 1'b1;
      #(ring_ns - core_ns);
      release_with_reads(1'b0, 1'b1, address, early, late);
      u_report.mode = u_report.FORBID;
    end else if (core) begin
      #(core_ns);
      release_with_reads(1'b1, 1'b0, address, early, late);
    end else begin
      #(ring_ns);
      release_with_reads(1'b0, 1'b1, address, early, late);
    end
  endtask

  // ==========================================================================
  // End of a traffic run
  // ==========================================================================

  // RTTn is cleared by its read. A value of 0 after an occasion with two
  // detections means that the monitor missed a cancellation.
  task automatic check_rescan();
    logic [31:0] data;
    rescan_max = 0;
    for (int n = 0; n < SLICES; n++) begin
      u_ring.read(DET_RTT0 + 16'(n), data);
      if (data[7:0] > RESCAN_LIMIT)
        fail($sformatf("RTT%0d is %0d cycles, above the limit of %0d", n, data[7:0], RESCAN_LIMIT));
      if (data[7:0] == 0 && u_report.detections_max >= 2)
        fail($sformatf("RTT%0d reads 0 after an occasion with %0d detections", n,
                       u_report.detections_max));
      if (int'(data[7:0]) > rescan_max)
        rescan_max = int'(data[7:0]);
    end
  endtask

  // No report may follow the last expected one for QUIET_NS. The register
  // reads run inside that stretch.
  task automatic end_checks(input bit clean);
    real quiet_end;
    begin_step("end checks");
    quiet_end = $realtime + QUIET_NS;
    check_helpers();
    check_rescan();
    u_ring.post_read(TOP_QUEUE, 32'h0, 32'h3F);
    for (int n = 0; n < SLICES; n++) begin
      if (stream_last_mark(n) >= 0)
        u_ring.post_read(slice_reg(n, ACTIVE_COUNT), 32'(stream_last_mark(n)) << 8, 32'hF00);
      u_ring.post_read(slice_reg(n, LANE_IDLE), 32'h1, 32'h1);
      if (clean)
        u_ring.post_read(slice_reg(n, STATUS), 32'h0, 32'h3F);
    end
    u_ring.post_read(DET_BUSY, 32'h0, 32'h1);
    if (clean)
      u_ring.post_read(DET_STATUS, 32'h0, 32'hF);
    u_ring.wait_quiet();
    if ($realtime < quiet_end)
      #(quiet_end - $realtime);
    check_helpers();
    $display("FIGURE rescan_cycles %0d", rescan_max);
    $display("FIGURE report_latency_ns %0d", $rtoi(u_report.latency_max_ns + 0.5));
    $display("NOTE %0d reports checked, %0d with latency", u_report.next,
             u_report.latency_count);
  endtask

  task automatic run_case(input string name, input bit clean, input bit late_kernels = 1'b0);
    load_case(name);
    power_on();
    if (late_kernels)
      configure_before_kernels();
    else
      configure();
    u_report.restart(u_report.count);
    start_streams(0);
    if (late_kernels)
      write_kernels();
    wait_traffic_done();
    end_checks(clean && slots_normal());
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  // THR_MIN and THR_MULT are raised after the first report of the last
  // occasion. That occasion's threshold is already taken, so its reports
  // must not change.
  task automatic test_workload();
    int repetition;
    int last;
    load_case("workload");
    last = u_report.count - 1;
    while (last > 0 && u_report.expected[last - 1][47:46] == u_report.expected[last][47:46])
      last--;
    power_on();
    configure_before_kernels();
    u_report.restart(u_report.count);
    start_streams(0);
    write_kernels();

    begin_step("traffic up to the last occasion's first report");
    while (u_report.next <= last) begin
      @(posedge clk);
      check_helpers();
    end
    begin_step("threshold writes during the last occasion");
    u_ring.write(DET_THR_MIN, 32'h00FF_FFFF);
    u_ring.write(DET_THR_MULT, 32'h0000_00FF);
    if (u_report.next >= u_report.count)
      fail("the last occasion ended before the threshold writes were answered");
    wait_traffic_done();
    end_checks(1'b1);

    repetition = u_stream0.repetition_cycles;
    if (u_stream1.repetition_cycles > repetition) repetition = u_stream1.repetition_cycles;
    if (u_stream2.repetition_cycles > repetition) repetition = u_stream2.repetition_cycles;
    if (u_stream3.repetition_cycles > repetition) repetition = u_stream3.repetition_cycles;
    if (repetition == 0)
      fail("no repetition interval was measured");
    $display("FIGURE repetition_cycles %0d", repetition);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // The edges and close_peaks cases follow in the same run. Their tables
  // and kernels equal those loaded for full_scale, so only their register
  // writes are made.
  task automatic run_following(input string name);
    load_case(name);
    reconfigure();
    u_report.restart(u_report.count);
    start_streams(0);
    wait_traffic_done();
    end_checks(1'b1);
  endtask

  task automatic test_full_scale();
    run_case("full_scale", 1'b1, 1'b1);
    run_following("edges");
    run_following("close_peaks");
  endtask

  // Stream 3 stops inside the last transform of slot 1 while the others run
  // on into slot 2. Slot 1's occasion 3 then lacks slice 3's done beat, so it
  // can be neither served nor released, and every slice must hold back slot
  // 2's occasion 3. A slice that placed those beats would overwrite the
  // unserved profiles, which the reports of slot 1 then show.
  task automatic test_back_to_back();
    int offered [SLICES - 1];
    load_case("back_to_back");
    offered[0] = u_stream0.occasion_index(1, 2'd3);
    offered[1] = u_stream1.occasion_index(1, 2'd3);
    offered[2] = u_stream2.occasion_index(1, 2'd3);
    power_on();
    configure_before_kernels();
    u_report.restart(u_report.count);
    start_streams(0);
    u_stream3.stop = u_stream3.mark_index(1) - PAUSE_BEATS;
    write_kernels();

    begin_step("stream 3 paused in the last transform of slot 1");
    for (int n = 0; n < SLICES - 1; n++)
      while (stream_position(n) < offered[n]) begin
        @(posedge clk);
        check_helpers();
      end
    while (!u_stream3.finished)
      @(posedge clk);
    wait_clk(OFFER_CYCLES);
    u_stream3.stop = u_stream3.length;
    wait_traffic_done();
    end_checks(1'b1);
  endtask

  // Slot 1 of the malformed case leaves these sticky bits: stream 0 a
  // repeated and a missing block, stream 1 missing pairs, stream 2 a
  // repeated pair. Stream 3 ends slot 2 with a tag error. The sets case
  // follows without a reset.
  task automatic test_malformed();
    logic [5:0] status [SLICES];
    status[0] = 6'b001100;
    status[1] = 6'b000010;
    status[2] = 6'b000100;
    status[3] = 6'b000001;
    run_case("malformed", 1'b0);
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(slice_reg(n, STATUS), {26'h0, status[n]}, 32'h3F);
    u_ring.post_read(DET_STATUS, 32'h0, 32'hF);
    for (int n = 0; n < SLICES; n++) begin
      u_ring.post_write(slice_reg(n, STATUS), 32'h3F);
      u_ring.post_read(slice_reg(n, STATUS), 32'h0, 32'h3F);
    end
    u_ring.wait_quiet();
    test_sets();
  endtask

  // Errors inside the last transform of an occasion, after its first beat.
  // Stream 1 leaves pairs out of slot 1's occasion 0, beam 7, stream 2 cuts
  // slot 2's occasion 1, beam 7 with the mark of slot 3, and stream 3 ends
  // slot 3's occasion 1, beam 7 with a tag error. Bit 21 of every end report
  // is checked against the flags set here as well as against expected.hex.
  task automatic test_late_error();
    logic [5:0] status [SLICES];
    status[0] = 6'b000000;
    status[1] = 6'b000010;
    status[2] = 6'b010000;
    status[3] = 6'b000001;
    expect_flag(1, 0, 1, "pairs missing in its last transform, found at the next transform");
    expect_flag(1, 1, 1, "pairs missing in an earlier transform of the slot");
    expect_flag(2, 0, 0, "no error in slot 2 before the occasion ends");
    expect_flag(2, 1, 1, "last transform cut by the next slot's mark");
    expect_flag(3, 0, 0, "slot 2 abandoned, no error in slot 3 before the occasion ends");
    expect_flag(3, 1, 1, "tag error inside its last transform");
    run_case("late_error", 1'b0);
    if (flags_checked != 6)
      fail($sformatf("%0d end reports had their error flag checked, not 6", flags_checked));
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(slice_reg(n, STATUS), {26'h0, status[n]}, 32'h3F);
    u_ring.post_read(DET_STATUS, 32'h0, 32'hF);
    u_ring.wait_quiet();
  endtask

  // A set times out TIMEOUT x 256 cycles after its first done beat, which
  // follows the occasion's last beat on the slice that sent it. The bench
  // allows DONE_CYCLES from that beat to the error report.
  function automatic void check_timeout(input int index, input logic [15:0] timeout);
    logic [47:0] report;
    int          occasion;
    int          slot;
    bit          found;
    real         earliest;
    real         latest;
    real         after;
    report   = u_report.expected[index];
    occasion = int'(report[47:46]);
    slot     = int'(report[45:42]);
    found    = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (u_report.has_beat[s][slot][occasion]) begin
        if (!found || u_report.last_beat[s][slot][occasion] < earliest)
          earliest = u_report.last_beat[s][slot][occasion];
        if (!found || u_report.last_beat[s][slot][occasion] > latest)
          latest = u_report.last_beat[s][slot][occasion];
        found = 1'b1;
      end
    if (!found)
      fail($sformatf("no beat of occasion %0d, slot %0d before its time-out", occasion, slot));
    after = real'(int'(timeout) * TIMEOUT_UNIT) * period_ns;
    $display("NOTE time-out of occasion %0d %0.1f ns after the latest last beat, TIMEOUT %0.1f ns",
             occasion, u_report.taken_ns[index] - latest, after);
    if (u_report.taken_ns[index] < earliest + after)
      fail($sformatf("time-out of occasion %0d %0.1f ns after the earliest last beat, TIMEOUT %0.1f ns",
                     occasion, u_report.taken_ns[index] - earliest, after));
    if (u_report.taken_ns[index] > latest + after + DONE_CYCLES * period_ns)
      fail($sformatf("time-out of occasion %0d %0.1f ns after the latest last beat, TIMEOUT %0.1f ns",
                     occasion, u_report.taken_ns[index] - latest, after));
  endfunction

  // The streams stop at their second mark, so every set of slot 3 waits
  // for slice 3 until it times out. config_mid.hex then commits the
  // mismatched slots and sets TIMEOUT back to its reset value, because the
  // set that slice 3 holds after the mismatch waits for a whole slot of the
  // other slices.
  //
  // config_late.hex is written once every stream stands at the mark after
  // slot 6. Slots 7 and 15 follow, and neither leads the other. Stream 0 is
  // held back by more than an occasion, so that slice 0 completes every set
  // and its slot 7 is kept. Stream 3 sends its own slot 7 only after the
  // four mismatch reports, which fixes the order of the reports.
  task automatic test_sets();
    logic [15:0] timeout;
    int          timeouts;
    int          late_first;
    int          late_length;
    int          errors_end;
    load_case("sets");
    load_writes({case_dir, "config_mid.hex"}, mid_first, mid_length);
    late_first = mid_first + mid_length + 1;
    load_writes({case_dir, "config_late.hex"}, late_first, late_length);
    timeout = TIMEOUT_RESET;
    for (int i = 0; i < config_length; i++)
      if (writes[i][47:32] == DET_TIMEOUT)
        timeout = writes[i][15:0];
    timeouts = 0;
    while (timeouts < u_report.count && u_report.expected[timeouts][41:40] == REPORT_ERROR
           && u_report.expected[timeouts][37:34] == ERROR_TIMEOUT)
      timeouts++;
    if (timeouts == 0)
      fail("the sets case begins with no time-out");
    errors_end = 0;
    for (int i = 0; i < u_report.count; i++)
      if (u_report.expected[i][41:40] == REPORT_ERROR)
        errors_end = i + 1;
    reconfigure();
    u_report.restart(u_report.count);
    start_streams(1);

    begin_step("time-out of the sets without slice 3");
    while (u_report.next < timeouts) begin
      @(posedge clk);
      check_helpers();
    end
    for (int i = 0; i < timeouts; i++)
      check_timeout(i, timeout);
    begin_step("config_mid writes");
    perform_writes(mid_first, mid_length);

    begin_step("slot mismatch and service of the newest slot");
    u_stream0.stop = u_stream0.mark_index(3);
    u_stream1.stop = u_stream1.mark_index(3);
    u_stream2.stop = u_stream2.mark_index(3);
    u_stream3.stop = u_stream3.mark_index(2);
    wait_clk(2);
    while (!streams_finished()) begin
      @(posedge clk);
      check_helpers();
    end
    begin_step("config_late writes");
    perform_writes(late_first, late_length);

    begin_step("slot mismatch without a newest slot");
    u_stream1.stop = u_stream1.length;
    u_stream2.stop = u_stream2.length;
    u_stream3.stop = u_stream3.mark_index(3);
    while (stream_position(1) < u_stream1.occasion_index(3, 2'd1)
           || stream_position(2) < u_stream2.occasion_index(3, 2'd1)) begin
      @(posedge clk);
      check_helpers();
    end
    wait_clk(DONE_CYCLES);
    u_stream0.stop = u_stream0.length;
    while (u_report.next < errors_end) begin
      @(posedge clk);
      check_helpers();
    end

    begin_step("service of the kept slot");
    u_stream3.stop = u_stream3.length;
    wait_traffic_done();
    end_checks(1'b0);
    u_ring.post_read(DET_STATUS, 32'h3, 32'hF);
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(slice_reg(n, STATUS), (n == 0 || n == SLICES - 1) ? 32'h10 : 32'h0, 32'h3F);
    u_ring.post_write(DET_STATUS, 32'h3);
    u_ring.post_read(DET_STATUS, 32'h0, 32'hF);
    u_ring.wait_quiet();
  endtask

  function automatic logic [15:0] config_timeout();
    logic [15:0] timeout;
    timeout = TIMEOUT_RESET;
    for (int i = 0; i < config_length; i++)
      if (writes[i][47:32] == DET_TIMEOUT)
        timeout = writes[i][15:0];
    return timeout;
  endfunction

  function automatic real earliest_last_beat(input int index);
    int  occasion;
    int  slot;
    bit  found;
    real earliest;
    occasion = int'(u_report.expected[index][47:46]);
    slot     = int'(u_report.expected[index][45:42]);
    found    = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (u_report.has_beat[s][slot][occasion]
          && (!found || u_report.last_beat[s][slot][occasion] < earliest)) begin
        earliest = u_report.last_beat[s][slot][occasion];
        found    = 1'b1;
      end
    if (!found)
      fail($sformatf("no beat of occasion %0d, slot %0d before its report", occasion, slot));
    return earliest;
  endfunction

  // The abandoned occasions by the rules of the specification, apart from
  // the model: error code 3 with the short slices of a cut in full flow,
  // then the end report with count 0, flag 22 alone and a noise field of 0
  function automatic void check_abandoned(input int index, input int occasion);
    logic [47:0] error;
    logic [47:0] closing;
    error   = u_report.expected[index];
    closing = u_report.expected[index + 1];
    if (error[41:40] != REPORT_ERROR || error[39:34] != 6'(ERROR_STREAM_TIMEOUT)
        || error[33:30] != SHORT_IN_FLOW || error[29:0] != 30'h0
        || int'(error[47:46]) != occasion)
      fail($sformatf("expected report %0d is %h, not the STREAM time-out of occasion %0d with short slices %b",
                     index, error, occasion, SHORT_IN_FLOW));
    if (closing[41:40] != REPORT_END || closing[47:42] != error[47:42]
        || closing[39:34] != 6'h0 || closing[25:21] != 5'b00010 || closing[20:0] != 21'h0)
      fail($sformatf("expected report %0d is %h, not the end of abandoned occasion %0d",
                     index + 1, closing, occasion));
  endfunction

  // TIMEOUT = 1 ends every STREAM wait 258 cycles after the command, before
  // the 270 cycles that the last profile beat takes, so each occasion of
  // slot 1 is abandoned while every slice still answers, and the rest of
  // each answer arrives after the RELEASE. Without a reset, config_mid.hex
  // then sets a legal TIMEOUT, and slot 2 must be served exactly as the model
  // serves it, so no late beat may reach its sums.
  task automatic test_answer_timeout();
    logic [15:0] timeout;
    int          abandoned;
`ifdef ANSWER_FAULTS
    int          released;
`endif
    load_case("answer_timeout");
    load_writes({case_dir, "config_mid.hex"}, mid_first, mid_length);
    timeout   = config_timeout();
    abandoned = u_report.leading(int'(u_report.expected[0][45:42]));
    if (timeout != 16'd1 || abandoned != 2 * OCCASIONS)
      fail($sformatf("the case begins with TIMEOUT %0d and %0d reports of slot 1, not 1 and %0d",
                     timeout, abandoned, 2 * OCCASIONS));
    for (int o = 0; o < OCCASIONS; o++)
      check_abandoned(2 * o, o);
`ifdef ANSWER_FAULTS
    released = answers_after_release;
`endif
    power_on();
    configure();
    u_report.restart(u_report.count);
    start_streams(1);

    begin_step("answer time-out of every occasion of slot 1");
    while (u_report.next < abandoned) begin
      @(posedge clk);
      check_helpers();
    end
    for (int o = 0; o < OCCASIONS; o++)
      check_timeout(2 * o, timeout);
    u_ring.read_expect(DET_STATUS, 32'h8, 32'hF);
    u_ring.write(DET_STATUS, 32'h8);
    begin_step("config_mid writes");
    perform_writes(mid_first, mid_length);

    begin_step("slot 2 with a legal TIMEOUT");
    u_stream0.stop = u_stream0.length;
    u_stream1.stop = u_stream1.length;
    u_stream2.stop = u_stream2.length;
    u_stream3.stop = u_stream3.length;
    wait_traffic_done();
    end_checks(1'b1);
`ifdef ANSWER_FAULTS
    if (answers_after_release - released != OCCASIONS)
      fail($sformatf("%0d answers of slot 1 ended after their RELEASE, not %0d",
                     answers_after_release - released, OCCASIONS));
`endif
  endtask

  // Stream 3 pauses before its last transform of occasion 1 in slot 1, so
  // the sets of occasions 1 to 3 run for about that long without slice 3.
  // Slot 2 has no stream 3 and every set times out. Each time-out counts
  // from the first done beat of its own set, so every report must leave as
  // long after its occasion's earliest last beat as occasion 0's does.
  task automatic test_timer_restart();
    logic [15:0] timeout;
    logic [47:0] report;
    int          first;
    real         reference;
    real         delay;
    load_case("timer_restart");
    timeout = config_timeout();
    first   = u_report.leading(int'(u_report.expected[0][45:42]));
    if (u_report.count - first != OCCASIONS)
      fail($sformatf("the case ends with %0d reports after slot 1, not %0d",
                     u_report.count - first, OCCASIONS));
    for (int o = 0; o < OCCASIONS; o++) begin
      report = u_report.expected[first + o];
      if (report[41:40] != REPORT_ERROR || report[39:34] != 6'(ERROR_TIMEOUT)
          || int'(report[47:46]) != o)
        fail($sformatf("expected report %0d is %h, not the time-out of occasion %0d",
                       first + o, report, o));
    end
    power_on();
    configure();
    u_report.restart(u_report.count);
    start_streams(0);
    wait_traffic_done();

    begin_step("time-outs of slot 2");
    for (int i = first; i < u_report.count; i++) begin
      check_timeout(i, timeout);
      delay = u_report.taken_ns[i] - earliest_last_beat(i);
      if (i == first)
        reference = delay;
      else if (delay < reference - TIMER_SPREAD * period_ns
               || delay > reference + TIMER_SPREAD * period_ns)
        fail($sformatf("time-out of occasion %0d %0.1f ns after its earliest last beat, occasion 0's %0.1f ns",
                       i - first, delay, reference));
    end
    end_checks(1'b0);
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(slice_reg(n, STATUS), 32'h0, 32'h3F);
    u_ring.post_read(DET_STATUS, 32'h1, 32'hF);
    u_ring.post_write(DET_STATUS, 32'h1);
    u_ring.post_read(DET_STATUS, 32'h0, 32'hF);
    u_ring.wait_quiet();
  endtask

  // rst_n is pulsed early in slot 1, before its first report. The streams
  // resume where they stopped, and the ingress must drop the rest of slot 1
  // until the mark of slot 2.
  task automatic test_slot_reset();
    int          early;
    int          late;
    logic [31:0] data;
    load_case("slot_reset");
    power_on();
    configure();
    u_report.restart(u_report.count);
    start_streams(0);
    begin_step("slot 1");
    wait_accepted(300);
    if (stream_last_mark(0) != 1)
      fail("the reset point is not inside slot 1");

    begin_step("rst_n pulse in slot 1");
    assert_core_reset();
    wait_clk(2 * RST_MIN_CYCLES);
    release_with_reads(1'b1, 1'b0, TOP_SCRATCH, early, late);
    check_release(1'b0, early, late, data);
    if (data != 32'h0)
      fail($sformatf("SCRATCH is %h after rst_n", data));

    begin_step("reset values after the pulse");
    for (int n = 0; n < OCCASIONS; n++)
      u_ring.post_read(slice_reg(0, ROOT0 + 12'(n)), 32'h1, 32'hFF);
    u_ring.post_read(slice_reg(0, OCC_COUNT), 32'h4, 32'h7);
    u_ring.post_read(slice_reg(0, REP_COUNT), 32'h1, 32'hF);
    u_ring.post_read(DET_WINDOW, 32'h0F10, 32'hFF7F);
    u_ring.post_read(DET_THR_MULT, 32'd64, 32'hFF);
    u_ring.post_read(DET_MAX_DET, 32'd8, 32'hF);
    u_ring.wait_quiet();

    reconfigure();
    u_report.restart(u_report.count);
    stream_run = '1;
    wait_traffic_done();
    end_checks(1'b0);
  endtask

  // Stream 0 alone has taken the mark of slot 2 when rst_n pulses, while
  // streams 1 to 3 stand in occasion 3 of slot 1 and slice 0's done beat of
  // that occasion waits in its set. PARTIAL_BEATS is odd, so every ingress
  // drops an odd number of beats before its next mark. After the pulse slices 1 to 3 take slot
  // 2 and slice 0 takes slot 3. Streams 1 to 3 send slot 2 first, stream 0
  // then sends slot 3, and streams 1 to 3 send their slot 3 only after the
  // four slot-mismatch reports, which fixes the order of the reports.
  task automatic test_reset_partial();
    int          slot_one;
    int          early;
    int          late;
    logic [31:0] data;
    load_case("reset_partial");
    slot_one = u_report.leading(int'(u_report.expected[0][45:42]));
    power_on();
    configure();
    u_report.restart(slot_one);
    start_streams(0);
    u_stream0.stop = u_stream0.mark_index(1) + PARTIAL_BEATS;
    u_stream1.stop = u_stream1.occasion_index(0, 2'd3) + PARTIAL_BEATS;
    u_stream2.stop = u_stream2.occasion_index(0, 2'd3) + PARTIAL_BEATS;
    u_stream3.stop = u_stream3.occasion_index(0, 2'd3) + PARTIAL_BEATS;

    begin_step("slot 1 up to the reset point");
    wait_traffic_done();
    wait_clk(DONE_CYCLES);
    for (int n = 0; n < SLICES; n++)
      if (stream_last_mark(n) != ((n == 0) ? 2 : 1))
        fail($sformatf("stream %0d stands in slot %0d at the reset point", n, stream_last_mark(n)));

    begin_step("rst_n pulse with stream 0 alone in slot 2");
    assert_core_reset();
    wait_clk(2 * RST_MIN_CYCLES);
    release_with_reads(1'b1, 1'b0, TOP_SCRATCH, early, late);
    check_release(1'b0, early, late, data);
    reconfigure();
    u_report.restart(u_report.count - slot_one, slot_one);

    begin_step("slot 2 on streams 1 to 3");
    u_stream1.stop = u_stream1.mark_index(2);
    u_stream2.stop = u_stream2.mark_index(2);
    u_stream3.stop = u_stream3.mark_index(2);
    stream_run = 4'b1110;
    wait_clk(2);
    while (!u_stream1.finished || !u_stream2.finished || !u_stream3.finished) begin
      @(posedge clk);
      check_helpers();
    end
    wait_clk(DONE_CYCLES);
    if (u_report.next != slot_one)
      fail("a report left before slice 0 sent a done beat after the reset");

    begin_step("slot 3 on stream 0, slot 2 released");
    u_stream0.stop = u_stream0.length;
    stream_run[0]  = 1'b1;
    while (u_report.next < slot_one + OCCASIONS) begin
      @(posedge clk);
      check_helpers();
    end

    begin_step("slot 3 on streams 1 to 3");
    u_stream1.stop = u_stream1.length;
    u_stream2.stop = u_stream2.length;
    u_stream3.stop = u_stream3.length;
    wait_traffic_done();
    end_checks(1'b0);
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(slice_reg(n, STATUS), 32'h0, 32'h3F);
    u_ring.post_read(DET_STATUS, 32'h2, 32'hF);
    u_ring.wait_quiet();
  endtask

  // config_mid.hex is performed after every stream has passed the mark of
  // slot 1 and must finish before any stream reaches the mark of slot 2.
  task automatic test_root_change();
    logic [7:0] root [SLICES][2];
    logic [15:0] address;
    load_case("root_change");
    load_writes({case_dir, "config_mid.hex"}, mid_first, mid_length);
    for (int n = 0; n < SLICES; n++) begin
      root[n][0] = 8'h01;
      root[n][1] = 8'h01;
    end
    for (int i = mid_first; i < mid_first + mid_length; i++) begin
      address = writes[i][47:32];
      if (address[11:0] <= 12'h001)
        for (int n = 0; n < SLICES; n++)
          if (address[15:12] == 4'(n) || address[15:12] == TARGET_ALL_SLICES)
            root[n][address[0]] = writes[i][7:0];
    end

    power_on();
    configure();
    u_report.restart(u_report.count);
    u_report.ready_percent = 75;
    start_streams(0);
    begin_step("slot 1");
    wait_accepted(100);
    for (int n = 0; n < SLICES; n++)
      if (stream_last_mark(n) != 1)
        fail($sformatf("stream %0d is not in slot 1", n));
    begin_step("config_mid writes");
    perform_writes(mid_first, mid_length);
    for (int n = 0; n < SLICES; n++)
      if (stream_last_mark(n) != 1)
        fail($sformatf("stream %0d left slot 1 before config_mid finished", n));
    wait_traffic_done();
    end_checks(slots_normal());
    for (int n = 0; n < SLICES; n++) begin
      u_ring.read_expect(slice_reg(n, ACTIVE), {16'h0, root[n][1], root[n][0]}, 32'hFFFF);
      u_ring.read_expect(slice_reg(n, COMMIT), 32'h0, 32'h10);
    end
  endtask

  // rpt_ready is held low from the start until the queue reports 32 entries
  // and for 400 cycles more, so the detector runs out of credits. Slot 2 is
  // held for a shorter stretch from its first report, because a report held
  // at the port counts against the latency limit.
  task automatic test_backpressure();
    logic [31:0] data;
    int          first_slot;
    int          polls;
    load_case("backpressure");
    power_on();
    configure();
    u_report.restart(u_report.count);
    first_slot = u_report.leading(int'(u_report.expected[0][45:42]));
    u_report.hold_low = 1'b1;
    start_streams(0);

    begin_step("report queue filling");
    polls = 0;
    do begin
      #200.0;
      u_ring.read(TOP_QUEUE, data);
      if (data[5:0] > 6'd32)
        fail($sformatf("QUEUE reads %0d, above its 32 entries", data[5:0]));
      polls++;
      if (polls > 250)
        fail($sformatf("the report queue never filled, QUEUE is %0d", data[5:0]));
    end while (data[5:0] != 6'd32);
    wait_clk(400);
    u_ring.read_expect(TOP_QUEUE, 32'd32, 32'h3F);

    begin_step("slot 2 held at the port");
    u_report.stall_at      = first_slot;
    u_report.ready_percent = 50;
    u_report.hold_low      = 1'b0;
    while (!u_report.hold_low)
      #100.0;
    wait_clk(1500);
    u_ring.read(TOP_QUEUE, data);
    if (data[5:0] > 6'd32)
      fail($sformatf("QUEUE reads %0d, above its 32 entries", data[5:0]));
    u_report.ready_percent = 70;
    u_report.hold_low      = 1'b0;
    wait_traffic_done();
    end_checks(1'b1);
  endtask

  // ==========================================================================
  // Ring
  // ==========================================================================

  task automatic send_other_frame(input int length);
    logic [15:0] words [u_ring.MAX_FRAME];
    logic [5:0]  node;
    int          seq;
    do
      node = 6'($urandom);
    while (node == RING_NODE);
    for (int i = 0; i < length; i++)
      words[i] = 16'($urandom);
    words[0][13:8] = node;
    u_ring.send_frame(words, length, seq);
  endtask

  task automatic send_bad_frame(input logic [1:0] kind, input int length);
    logic [15:0] words [u_ring.MAX_FRAME];
    int          seq;
    logic        error;
    logic [31:0] data;
    words[0] = {kind, RING_NODE, 8'h00};
    words[1] = TOP_SCRATCH;
    for (int i = 2; i < length; i++)
      words[i] = 16'($urandom);
    u_ring.send_frame(words, length, seq);
    u_ring.await(seq, error, data);
    if (!error)
      fail($sformatf("a frame of type %0d and %0d words got an ok response", kind, length));
  endtask

  task automatic test_ring();
    int          seqs [$];
    int          seq;
    int          first;
    int          peak;
    int          frames;
    logic        error;
    logic [31:0] data;
    logic [31:0] value;

    power_on();
    $display("NOTE ring_clk %0.1f ns from %0.3f ns, clk %0.3f ns", RING_PERIOD_NS,
             ring_phase_ns, period_ns);

    begin_step("identity and scratch");
    u_ring.read_expect(TOP_ID, DESIGN_ID, '1);
    u_ring.write(TOP_SCRATCH, 32'h1234_5678);
    u_ring.read_expect(TOP_SCRATCH, 32'h1234_5678, '1);

    begin_step("read after write, back to back");
    for (int i = 0; i < 16; i++) begin
      u_ring.wait_window(WINDOW - 1);
      u_ring.issue(1'b1, TOP_SCRATCH, {16'hA5C3, 16'(i * 4099)}, seq);
      u_ring.issue(1'b0, TOP_SCRATCH, 32'h0, seq);
      seqs.push_back(seq);
    end
    foreach (seqs[i]) begin
      u_ring.await(seqs[i], error, data);
      if (error || data != {16'hA5C3, 16'(i * 4099)})
        fail($sformatf("read %0d after its write gave %h", i, data));
    end
    seqs.delete();

    begin_step("every partition");
    for (int n = 0; n < SLICES; n++)
      u_ring.write(slice_reg(n, ROOT0), 32'(20 + 30 * n));
    u_ring.write(DET_THR_MIN, 32'h00AB_CDEF);
    u_ring.write(TOP_SCRATCH, 32'h0BAD_F00D);
    for (int n = 0; n < SLICES; n++)
      u_ring.read_expect(slice_reg(n, ROOT0), 32'(20 + 30 * n), 32'hFF);
    u_ring.read_expect(DET_THR_MIN, 32'h00AB_CDEF, 32'hFF_FFFF);
    u_ring.read_expect(TOP_SCRATCH, 32'h0BAD_F00D, '1);
    u_ring.write(all_slices(ROOT0 + 12'h3), 32'd77);
    for (int n = 0; n < SLICES; n++)
      u_ring.read_expect(slice_reg(n, ROOT0 + 12'h3), 32'd77, 32'hFF);

    begin_step("error responses");
    u_ring.read_refused(16'h6000);
    u_ring.read_refused(16'h7001);
    u_ring.read_refused(16'h9000);
    u_ring.read_refused(16'hF00A);
    u_ring.read_refused(all_slices(ROOT0));
    u_ring.read_refused(16'h5003);
    u_ring.read_refused(16'h400E);
    u_ring.read_refused(slice_reg(2, 12'h00D));
    send_bad_frame(2'd0, 2);
    send_bad_frame(RING_READ, 1);
    send_bad_frame(RING_READ, 3);
    send_bad_frame(RING_WRITE, 2);
    send_bad_frame(RING_WRITE, 3);
    send_bad_frame(RING_WRITE, 5);
    u_ring.read_expect(TOP_SCRATCH, 32'h0BAD_F00D, '1);

    begin_step("forwarding");
    u_ring.gap_max = 4;
    frames = u_ring.forwarded;
    for (int i = 0; i < 80; i++) begin
      if ($urandom % 3 == 0) begin
        u_ring.wait_window(WINDOW - 1);
        u_ring.issue(1'b0, TOP_ID, 32'h0, seq);
        seqs.push_back(seq);
      end else
        send_other_frame(1 + int'($urandom % 16));
    end
    u_ring.wait_quiet();
    foreach (seqs[i]) begin
      u_ring.await(seqs[i], error, data);
      if (error || data != DESIGN_ID)
        fail("ID read among forwarded frames failed");
    end
    seqs.delete();
    $display("NOTE %0d frames forwarded", u_ring.forwarded - frames);

    // Responses can only leave in the gaps between these frames
    begin_step("requests between long frames");
    for (int i = 0; i < 12; i++) begin
      u_ring.wait_window(WINDOW - 1);
      u_ring.issue(1'b1, TOP_SCRATCH, 32'(i * 7919), seq);
      send_other_frame(24);
      u_ring.issue(1'b0, TOP_SCRATCH, 32'h0, seq);
      seqs.push_back(seq);
    end
    u_ring.wait_quiet();
    foreach (seqs[i]) begin
      u_ring.await(seqs[i], error, data);
      if (error || data != 32'(i * 7919))
        fail($sformatf("read %0d between long frames gave %h", i, data));
    end
    seqs.delete();

    begin_step("fifth unanswered request");
    u_ring.gap_max = 1;
    first = u_ring.requests;
    for (int i = 0; i < 16; i++) begin
      u_ring.issue(1'b0, TOP_ID, 32'h0, seq);
      seqs.push_back(seq);
    end
    foreach (seqs[i]) begin
      u_ring.await(seqs[i], error, data);
      if (!error && data != DESIGN_ID)
        fail("ID read in the burst gave wrong data");
    end
    seqs.delete();
    u_ring.check_request_limit(first, u_ring.requests - 1, peak);
    if (peak < 4)
      fail($sformatf("the burst never held 4 unanswered requests (at most %0d)", peak));

    begin_step("moving phase");
    for (int i = 0; i < 40; i++) begin
      wait_ring(int'($urandom % 11));
      value = $urandom;
      u_ring.issue(1'b1, TOP_SCRATCH, value, seq);
      u_ring.issue(1'b0, TOP_SCRATCH, 32'h0, seq);
      u_ring.await(seq, error, data);
      if (error || data != value)
        fail($sformatf("read after write at phase step %0d gave %h", i, data));
    end
    u_ring.wait_quiet();
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  // Reads of TABLE_DATA, which increment TABLE_ADDR, sent back to back until
  // the hub holds the target number of unanswered requests.
  task automatic burst_until(input int target, output int first, output int last);
    int seq;
    first = u_ring.requests;
    for (int i = 0; i < 16; i++) begin
      u_ring.issue(1'b0, slice_reg(i % SLICES, TABLE_DATA), 32'h0, seq);
      last = seq;
      u_ring.wait_sent();
      if (u_ring.unanswered() >= target)
        return;
    end
    fail($sformatf("the hub never held %0d unanswered requests", target));
  endtask

  task automatic read_table_addresses(output logic [7:0] address [SLICES]);
    logic [31:0] data;
    for (int n = 0; n < SLICES; n++) begin
      u_ring.read(slice_reg(n, TABLE_ADDR), data);
      address[n] = data[7:0];
    end
  endtask

  // Requests in flight at ring_rst_n are discarded, except that the one in
  // the partitions completes. The reads that took effect must be the first
  // ones of the burst in order, and nothing may change after the release.
  task automatic ring_reset_in_traffic(input int target, input int round);
    logic [7:0]  base     [SLICES];
    logic [7:0]  after    [SLICES];
    logic [7:0]  later    [SLICES];
    logic [31:0] marker;
    logic [31:0] data;
    int          first;
    int          last;
    int          answered;
    int          executed;
    int          early;
    int          late;

    begin_step($sformatf("ring_rst_n with %0d unanswered requests", target));
    marker = 32'hA5A5_0000 + 32'(round);
    for (int n = 0; n < SLICES; n++) begin
      base[n] = 8'(16 * (n + 1) + round);
      u_ring.write(slice_reg(n, TABLE_ADDR), 32'(base[n]));
    end
    u_ring.write(TOP_SCRATCH, marker);

    burst_until(target, first, last);
    answered = 0;
    for (int s = first; s <= last; s++)
      if (u_ring.state[s] == u_ring.ANSWERED)
        answered++;
    #(random_ns(0.1, 0.6));
    assert_ring_reset();
    wait_ring(RING_RST_MIN_CYCLES + 4);
    #(random_ns(0.2, 3.8));
    release_with_reads(1'b0, 1'b1, TOP_SCRATCH, early, late);
    check_release(1'b1, early, late, data);
    if (data != marker)
      fail($sformatf("SCRATCH is %h after ring_rst_n, not %h", data, marker));

    read_table_addresses(after);
    executed = 0;
    for (int n = 0; n < SLICES; n++)
      executed += int'(8'(after[n] - base[n]));
    if (executed < answered || executed > last - first + 1)
      fail($sformatf("%0d reads of the burst took effect, %0d were answered of %0d",
                     executed, answered, last - first + 1));
    for (int n = 0; n < SLICES; n++)
      if (8'(after[n] - base[n]) != 8'((executed + SLICES - 1 - n) / SLICES))
        fail($sformatf("reads that took effect are not the first %0d of the burst", executed));

    #2000.0;
    read_table_addresses(later);
    for (int n = 0; n < SLICES; n++)
      if (later[n] != after[n])
        fail($sformatf("slice %0d TABLE_ADDR moved from %h to %h after the ring reset", n,
                       after[n], later[n]));
    u_ring.read_expect(TOP_SCRATCH, marker, '1);
    $display("NOTE ring reset: %0d requests in the burst, %0d answered, %0d took effect",
             last - first + 1, answered, executed);
  endtask

  // Every request accepted before rst_n gets exactly one response. A response
  // that starts more than 6 ring cycles after rst_n falls, time for the
  // ring side's synchronizer and output registers, must be an error.
  task automatic core_reset_in_traffic(input int target);
    logic [7:0]  after [SLICES];
    logic [31:0] data;
    logic        error;
    int          first;
    int          last;
    int          during [$];
    int          seq;
    int          early;
    int          late;
    int unsigned asserted;

    begin_step($sformatf("rst_n with %0d unanswered requests", target));
    burst_until(target, first, last);
    #(random_ns(0.1, 0.6));
    assert_core_reset();
    asserted = u_ring.cycle;

    wait_ring(5);
    send_other_frame(6);
    for (int i = 0; i < 3; i++) begin
      u_ring.issue(1'b0, TOP_SCRATCH, 32'h0, seq);
      during.push_back(seq);
    end
    u_ring.wait_sent();
    wait_clk(300);
    #(random_ns(0.1, 0.6));
    release_with_reads(1'b1, 1'b0, TOP_SCRATCH, early, late);
    check_release(1'b0, early, late, data);
    if (data != 32'h0)
      fail($sformatf("SCRATCH is %h after rst_n", data));

    for (int s = first; s <= last; s++) begin
      u_ring.await(s, error, data);
      if (!error && u_ring.rsp_first[s] > asserted + 6)
        fail($sformatf("request %0d of the burst got an ok response %0d ring cycles after rst_n",
                       s - first, u_ring.rsp_first[s] - asserted));
    end
    if (!u_ring.rsp_error[last])
      fail("the read pending at rst_n got an ok response");
    foreach (during[i]) begin
      u_ring.await(during[i], error, data);
      if (!error)
        fail("a request during rst_n got an ok response");
    end
    u_ring.wait_quiet();

    read_table_addresses(after);
    for (int n = 0; n < SLICES; n++)
      if (after[n] != 8'h0)
        fail($sformatf("slice %0d TABLE_ADDR is %h after rst_n", n, after[n]));

    // The streams stand still here, so the second look is kept short. A
    // replayed request would come when the crossings restart, within 16 ring
    // cycles of the release.
    #500.0;
    read_table_addresses(after);
    for (int n = 0; n < SLICES; n++)
      if (after[n] != 8'h0)
        fail($sformatf("slice %0d TABLE_ADDR became %h after rst_n", n, after[n]));
    u_ring.read_expect(TOP_SCRATCH, 32'h0, '1);
  endtask

  // Slots 1 and 2 of root_change as traffic for the ring resets, then slot
  // 1 alone
  task automatic test_reset_cross();
    int reports;
    int first_two;
    load_case("root_change");
    reports   = u_report.leading(int'(u_report.expected[0][45:42]));
    first_two = reports + u_report.leading(int'(u_report.expected[reports][45:42]), reports);
    power_on();
    configure();

    u_report.restart(first_two);
    start_streams(2);
    wait_accepted(300);
    ring_reset_in_traffic(3, 1);
    wait_accepted(300);
    ring_reset_in_traffic(4, 2);
    wait_traffic_done();

    for (int target = 3; target <= 4; target++) begin
      reconfigure();
      u_report.restart(reports);
      start_streams(1);
      wait_accepted(300);
      core_reset_in_traffic(target);
    end

    reconfigure();
    u_report.restart(reports);
    start_streams(1);
    wait_traffic_done();
    end_checks(1'b1);
  endtask

  // ==========================================================================
  // Minimum resets
  // ==========================================================================

  // After each reset the reads of SCRATCH get the outcomes of the release,
  // the late one must return the value that the reset leaves, and a write
  // and read must then work.
  task automatic check_after_reset(input int early, input int late, input bit core,
                                   input bit ring, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input bit new_known,
                                   inout logic [31:0] value);
    logic [31:0] data;
    check_release(ring, early, late, data);
    if (core && data != 32'h0)
      fail($sformatf("SCRATCH is %h after rst_n", data));
    if (!core && new_known && data != new_value)
      fail($sformatf("SCRATCH is %h after ring_rst_n, its answered write was %h", data, new_value));
    if (!core && data != old_value && data != new_value)
      fail($sformatf("SCRATCH is %h after ring_rst_n, neither %h nor %h", data, old_value,
                     new_value));
    value = ~data;
    u_ring.write(TOP_SCRATCH, value);
    u_ring.read_expect(TOP_SCRATCH, value, '1);
  endtask

  task automatic test_reset_min();
    int          reports;
    int          transfer;
    int          seq;
    int          early;
    int          late;
    bit          core;
    bit          ring;
    logic        error;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] written;
    string       names [3];

    names[0] = "ring_rst_n";
    names[1] = "rst_n";
    names[2] = "rst_n and ring_rst_n";
    load_case("root_change");
    reports = u_report.leading(int'(u_report.expected[0][45:42]));
    power_on();
    configure();

    // Sweep length
    begin_step("transfer of one request");
    u_ring.issue(1'b1, TOP_SCRATCH, 32'h0, seq);
    u_ring.await(seq, error, data);
    transfer = int'(u_ring.rsp_last[seq] - u_ring.req_cycle[seq]);
    value = 32'h0;
    $display("NOTE one write takes %0d ring cycles from its last word to its response's last",
             transfer);

    for (int variant = 0; variant < 3; variant++) begin
      core = (variant != 0);
      ring = (variant != 1);

      begin_step({"minimum ", names[variant], " at a random point"});
      #(random_ns(1.0, 400.0));
      minimum_reset(core, ring, TOP_SCRATCH, early, late);
      check_after_reset(early, late, core, ring, value, value, 1'b1, value);

      for (int k = 0; k <= transfer; k++) begin
        begin_step($sformatf("minimum %s, ring cycle %0d of the transfer", names[variant], k));
        written = {8'hC0 + 8'(variant), 8'(k), 16'h5A5A};
        u_ring.issue(1'b1, TOP_SCRATCH, written, seq);
        while (u_ring.req_cycle[seq] == 0 || u_ring.cycle < u_ring.req_cycle[seq] + k)
          @(posedge ring_clk);
        #(random_ns(0.1, 3.9));
        minimum_reset(core, ring, TOP_SCRATCH, early, late);
        check_after_reset(early, late, core, ring, value, written,
                          u_ring.state[seq] == u_ring.ANSWERED && !u_ring.rsp_error[seq], value);
        if (!ring)
          u_ring.await(seq, error, data);
      end

      // Short slot
      begin_step({"short slot with minimum ", names[variant]});
      if (core)
        reconfigure();
      u_report.restart(reports);
      start_streams(1);
      #(random_ns(200.0, 2000.0));
      minimum_reset(core, ring, TOP_SCRATCH, early, late);
      check_after_reset(early, late, core, ring, value, value, 1'b1, value);
      if (core) begin
        reconfigure();
        u_report.restart(reports);
        start_streams(1);
      end
      wait_traffic_done();
      end_checks(1'b1);
    end
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic check_reset_values();
    for (int n = 0; n < SLICES; n++) begin
      for (int r = 0; r < OCCASIONS; r++)
        u_ring.post_read(slice_reg(n, ROOT0 + 12'(r)), 32'h1, 32'hFF);
      u_ring.post_read(slice_reg(n, OCC_COUNT), 32'h4, 32'h7);
      u_ring.post_read(slice_reg(n, REP_COUNT), 32'h1, 32'hF);
      u_ring.post_read(slice_reg(n, COMMIT), 32'h0, 32'h1F);
      u_ring.post_read(slice_reg(n, ACTIVE), 32'h0101_0101, '1);
      u_ring.post_read(slice_reg(n, STATUS), 32'h0, 32'h3F);
      u_ring.post_read(slice_reg(n, ACTIVE_COUNT), 32'h14, 32'hF7);
      u_ring.post_read(slice_reg(n, TABLE_ADDR), 32'h0, 32'hFF);
      u_ring.post_read(slice_reg(n, LANE_IDLE), 32'h1, 32'h1);
    end
    u_ring.post_read(DET_WINDOW, 32'h0F10, 32'hFF7F);
    u_ring.post_read(DET_THR_MULT, 32'd64, 32'hFF);
    u_ring.post_read(DET_THR_MIN, 32'h0, 32'hFF_FFFF);
    u_ring.post_read(DET_MAX_DET, 32'd8, 32'hF);
    u_ring.post_read(DET_TIMEOUT, 32'h100, 32'hFFFF);
    u_ring.post_read(DET_KERNEL_ADDR, 32'h0, 32'h7F);
    u_ring.post_read(DET_KERNEL_HI, 32'h0, '1);
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(DET_RTT0 + 16'(n), 32'h0, 32'hFF);
    u_ring.post_read(DET_STATUS, 32'h0, 32'hF);
    u_ring.post_read(DET_BUSY, 32'h0, 32'h1);
    u_ring.post_read(TOP_ID, DESIGN_ID, '1);
    u_ring.post_read(TOP_SCRATCH, 32'h0, '1);
    u_ring.post_read(TOP_QUEUE, 32'h0, 32'h3F);
    u_ring.wait_quiet();
  endtask

  task automatic check_slice_rules(input int n);
    logic [31:0] entry;
    entry = 32'h1357_0000 + 32'(n);
    u_ring.post_write_refused(slice_reg(n, ROOT0), 32'd0);
    u_ring.post_write_refused(slice_reg(n, ROOT0 + 12'h1), 32'd139);
    u_ring.post_write(slice_reg(n, ROOT0 + 12'h2), 32'd138);
    u_ring.post_read(slice_reg(n, ROOT0), 32'd1, 32'hFF);
    u_ring.post_read(slice_reg(n, ROOT0 + 12'h1), 32'd1, 32'hFF);
    u_ring.post_read(slice_reg(n, ROOT0 + 12'h2), 32'd138, 32'hFF);
    u_ring.post_write_refused(slice_reg(n, OCC_COUNT), 32'd0);
    u_ring.post_write_refused(slice_reg(n, OCC_COUNT), 32'd5);
    u_ring.post_read(slice_reg(n, OCC_COUNT), 32'd4, 32'h7);
    u_ring.post_write(slice_reg(n, OCC_COUNT), 32'd1);
    u_ring.post_read(slice_reg(n, OCC_COUNT), 32'd1, 32'h7);
    u_ring.post_write_refused(slice_reg(n, REP_COUNT), 32'd0);
    u_ring.post_write_refused(slice_reg(n, REP_COUNT), 32'd13);
    u_ring.post_write(slice_reg(n, REP_COUNT), 32'd12);
    u_ring.post_read(slice_reg(n, REP_COUNT), 32'd12, 32'hF);
    u_ring.post_read(slice_reg(n, ACTIVE_COUNT), 32'h14, 32'hF7);
    u_ring.post_read(slice_reg(n, ACTIVE), 32'h0101_0101, '1);
    u_ring.post_write_refused(slice_reg(n, ACTIVE), 32'h0);
    u_ring.post_write_refused(slice_reg(n, ACTIVE_COUNT), 32'h0);
    u_ring.post_write_refused(slice_reg(n, LANE_IDLE), 32'h0);
    u_ring.post_read_refused(slice_reg(n, 12'h00D));
    u_ring.post_read_refused(slice_reg(n, 12'hFFF));
    u_ring.post_write(slice_reg(n, COMMIT), 32'd3);
    u_ring.post_read(slice_reg(n, COMMIT), 32'h13, 32'h1F);
    u_ring.post_write(slice_reg(n, COMMIT), 32'd5);
    u_ring.post_read(slice_reg(n, COMMIT), 32'h15, 32'h1F);
    u_ring.post_write(slice_reg(n, TABLE_ADDR), 32'd200);
    u_ring.post_write(slice_reg(n, TABLE_DATA), entry);
    u_ring.post_read(slice_reg(n, TABLE_ADDR), 32'd201, 32'hFF);
    u_ring.post_write(slice_reg(n, TABLE_ADDR), 32'd200);
    u_ring.post_read(slice_reg(n, TABLE_DATA), entry, '1);
    u_ring.post_read(slice_reg(n, TABLE_ADDR), 32'd201, 32'hFF);
  endtask

  task automatic check_access_rules();
    for (int n = 0; n < SLICES; n++)
      check_slice_rules(n);

    u_ring.post_write(all_slices(ROOT0 + 12'h1), 32'd55);
    for (int n = 0; n < SLICES; n++)
      u_ring.post_read(slice_reg(n, ROOT0 + 12'h1), 32'd55, 32'hFF);
    u_ring.post_read_refused(all_slices(ROOT0 + 12'h1));
    u_ring.post_write(all_slices(TABLE_ADDR), 32'd210);
    u_ring.post_write(all_slices(TABLE_DATA), 32'hCAFE_F00D);
    for (int n = 0; n < SLICES; n++) begin
      u_ring.post_read(slice_reg(n, TABLE_ADDR), 32'd211, 32'hFF);
      u_ring.post_write(slice_reg(n, TABLE_ADDR), 32'd210);
      u_ring.post_read(slice_reg(n, TABLE_DATA), 32'hCAFE_F00D, '1);
    end

    u_ring.post_write(DET_WINDOW, 32'h0F10);
    u_ring.post_read(DET_WINDOW, 32'h0F10, 32'hFF7F);
    u_ring.post_write_refused(DET_WINDOW, 32'h1010);
    u_ring.post_read(DET_WINDOW, 32'h0F10, 32'hFF7F);
    u_ring.post_write(DET_WINDOW, 32'h0040);
    u_ring.post_read(DET_WINDOW, 32'h0040, 32'hFF7F);
    u_ring.post_write(DET_THR_MULT, 32'd200);
    u_ring.post_read(DET_THR_MULT, 32'd200, 32'hFF);
    u_ring.post_write(DET_THR_MIN, 32'h00C0_FFEE);
    u_ring.post_read(DET_THR_MIN, 32'h00C0_FFEE, 32'hFF_FFFF);
    u_ring.post_write(DET_MAX_DET, 32'd3);
    u_ring.post_read(DET_MAX_DET, 32'd3, 32'hF);
    u_ring.post_write(DET_TIMEOUT, 32'h0000_1234);
    u_ring.post_read(DET_TIMEOUT, 32'h1234, 32'hFFFF);

    u_ring.post_write(DET_KERNEL_ADDR, 32'd100);
    u_ring.post_write(DET_KERNEL_HI, 32'hAAAA_5555);
    u_ring.post_write(DET_KERNEL_LO, 32'h1234_5678);
    u_ring.post_read(DET_KERNEL_ADDR, 32'd101, 32'h7F);
    u_ring.post_write(DET_KERNEL_ADDR, 32'd100);
    u_ring.post_write(DET_KERNEL_HI, 32'h0);
    u_ring.post_read(DET_KERNEL_LO, 32'h1234_5678, '1);
    u_ring.post_read(DET_KERNEL_HI, 32'hAAAA_5555, '1);
    u_ring.post_read(DET_KERNEL_ADDR, 32'd101, 32'h7F);
    u_ring.post_write_refused(DET_BUSY, 32'h0);
    u_ring.post_write(DET_STATUS, 32'hF);
    u_ring.post_read(DET_STATUS, 32'h0, 32'hF);

    // Settings after the writes to the other registers
    u_ring.post_read(DET_WINDOW, 32'h0040, 32'hFF7F);
    u_ring.post_read(DET_THR_MULT, 32'd200, 32'hFF);
    u_ring.post_read(DET_THR_MIN, 32'h00C0_FFEE, 32'hFF_FFFF);
    u_ring.post_read(DET_MAX_DET, 32'd3, 32'hF);
    u_ring.post_read(DET_TIMEOUT, 32'h1234, 32'hFFFF);

    u_ring.post_write_refused(TOP_ID, 32'h0);
    u_ring.post_write_refused(TOP_QUEUE, 32'h0);
    u_ring.post_read(TOP_ID, DESIGN_ID, '1);
    u_ring.post_write(TOP_SCRATCH, 32'hFFFF_FFFF);
    u_ring.post_read(TOP_SCRATCH, 32'hFFFF_FFFF, '1);
    u_ring.wait_quiet();
  endtask

  // LANE_IDLE is read on both sides of a TABLE_DATA write to an unused
  // entry. Only when both reads agree is the outcome of the write decided.
  // The refused write's data has STATUS bit 5 set, and only a write to
  // STATUS may clear it.
  task automatic check_table_refusal(input int slice);
    int          seq [3];
    logic        error [3];
    logic [31:0] data [3];
    begin_step($sformatf("TABLE_DATA write to slice %0d while the lanes work", slice));
    u_ring.write(slice_reg(slice, TABLE_ADDR), 32'd220);
    for (int attempt = 0; attempt < 8; attempt++) begin
      u_ring.issue(1'b0, slice_reg(slice, LANE_IDLE), 32'h0, seq[0]);
      u_ring.issue(1'b1, slice_reg(slice, TABLE_DATA), 32'h0BAD_0BAD, seq[1]);
      u_ring.issue(1'b0, slice_reg(slice, LANE_IDLE), 32'h0, seq[2]);
      for (int i = 0; i < 3; i++)
        u_ring.await(seq[i], error[i], data[i]);
      if (data[0][0] == 1'b1 && data[2][0] == 1'b1 && error[1])
        fail("a TABLE_DATA write with all lanes idle was refused");
      if (data[0][0] == 1'b0 && data[2][0] == 1'b0) begin
        if (!error[1])
          fail("a TABLE_DATA write while the lanes work got an ok response");
        u_ring.read_expect(slice_reg(slice, STATUS), 32'h20, 32'h20);
        u_ring.write(slice_reg(slice, STATUS), 32'h20);
        u_ring.read_expect(slice_reg(slice, STATUS), 32'h0, 32'h20);
        return;
      end
      #500.0;
    end
    fail("LANE_IDLE never read 0 twice around a TABLE_DATA write during traffic");
  endtask

  task automatic check_kernel_refusal();
    int          seq [3];
    logic        error [3];
    logic [31:0] data [3];
    int          polls;
    begin_step("KERNEL_LO read while an occasion is in detection");
    u_ring.write(DET_KERNEL_ADDR, 32'd100);
    polls = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      do begin
        u_ring.read(DET_BUSY, data[0]);
        polls++;
        if (polls > 20000)
          fail("BUSY never read 1 during traffic");
      end while (data[0][0] == 1'b0);
      u_ring.issue(1'b0, DET_BUSY, 32'h0, seq[0]);
      u_ring.issue(1'b0, DET_KERNEL_LO, 32'h0, seq[1]);
      u_ring.issue(1'b0, DET_BUSY, 32'h0, seq[2]);
      for (int i = 0; i < 3; i++)
        u_ring.await(seq[i], error[i], data[i]);
      if (data[0][0] == 1'b1 && data[2][0] == 1'b1) begin
        if (!error[1])
          fail("a KERNEL_LO read while BUSY got an ok response");
        return;
      end
    end
    fail("BUSY never read 1 twice around a KERNEL_LO read");
  endtask

  task automatic test_registers();
    int          reports;
    int          early;
    int          late;
    logic [31:0] data;

    power_on();
    begin_step("reset values");
    check_reset_values();
    begin_step("access rules");
    check_access_rules();

    begin_step("reset values after rst_n");
    assert_core_reset();
    wait_clk(2 * RST_MIN_CYCLES);
    release_with_reads(1'b1, 1'b0, TOP_SCRATCH, early, late);
    check_release(1'b0, early, late, data);
    if (data != 32'h0)
      fail($sformatf("SCRATCH is %h after rst_n", data));
    check_reset_values();

    load_case("root_change");
    reports = u_report.leading(int'(u_report.expected[0][45:42]));
    configure();
    u_report.restart(reports);
    start_streams(1);
    wait_accepted(200);
    check_table_refusal(2);
    check_table_refusal(3);
    check_kernel_refusal();
    wait_traffic_done();
    end_checks(1'b1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic run_test(input string name);
    flags_checked = 0;
    for (int s = 0; s < 16; s++)
      for (int o = 0; o < OCCASIONS; o++)
        flag_expected[s][o] = -1;
`ifdef ANSWER_FAULTS
    fault_action = FAULT_NONE;
    if (name != "stream_stop" && name != "cancel_stop" && name != "late_return"
        && name != "overflow")
      fault_memories = 1'b0;
`endif
    case (name)
      "workload":       test_workload();
      "back_to_back":   test_back_to_back();
      "paced":          run_case("paced", 1'b1, 1'b1);
      "full_scale":     test_full_scale();
      "malformed":      test_malformed();
      "late_error":     test_late_error();
      "slot_reset":     test_slot_reset();
      "reset_partial":  test_reset_partial();
      "root_change":    test_root_change();
      "backpressure":   test_backpressure();
      "ring":           test_ring();
      "reset_cross":    test_reset_cross();
      "reset_min":      test_reset_min();
      "registers":      test_registers();
      "answer_timeout": test_answer_timeout();
      "timer_restart":  test_timer_restart();
`ifdef ANSWER_FAULTS
      "stream_stop", "cancel_stop", "late_return", "overflow":
                        test_answer_fault(name);
`endif
      default:          fail({"unknown test ", name});
    endcase
  endtask

  // +test takes one name or several joined by commas, run in that order
  string names [$];

  function automatic void split_names();
    int first;
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        if (i == first)
          fail({"empty name in +test=", test});
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    clk              = 1'b0;
    ring_clk         = 1'b0;
    rst_n            = 1'b0;
    ring_rst_n       = 1'b0;
    stream_run       = '0;
    core_reset_edges = 0;
    rescan_max       = 0;
    config_length    = 0;
    mid_first        = 0;
    mid_length       = 0;
    slot_count       = 0;
    progress_ns      = 0.0;
    step             = "start";
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    ring_phase_ns = random_ns(0.0, RING_PERIOD_NS);
    split_names();
`ifdef ANSWER_FAULTS
    clk_cycle             = 0;
    answer_kind           = CMD_IDLE;
    longest_stream_wait   = 0;
    longest_cancel_wait   = 0;
    answers_after_release = 0;
    latest_after_release  = 0;
    answer_released       = 1'b0;
    stream_waits          = 0;
    cancel_waits          = 0;
    widest_skew           = 0;
    fault_action          = FAULT_NONE;
    fault_stage           = FAULT_ARMED;
    fault_holding         = 1'b0;
    fault_memories        = 1'b0;
`endif

    // The design's own assertions hold once the power-on reset has reached
    // every register. From a random start the reset pipeline of the top
    // releases the partitions for a few cycles before it clears them.
    $assertoff(0, dut);
    fork
      drive_clk();
      drive_ring_clk();
      watchdog();
      begin
        @(posedge rst_n);
        $asserton(0, dut);
      end
    join_none

    // The helpers set up their own state at time 0
    #1.0;
    foreach (names[i])
      run_test(names[i]);
    pass();
  end

endmodule
