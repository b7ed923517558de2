// ============================================================================
// report_monitor.sv
// Report checker, report latency and rpt_ready pattern
// ============================================================================

`timescale 1ns/1ps

module report_monitor
  import prach_pkg::*;
#(
  parameter int DEPTH = 1024
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SLICES-1:0]       smp_valid,
  input  logic [SLICES-1:0]       smp_ready,
  input  logic [SLICES*TAG_W-1:0] smp_tag,
  input  logic                    rpt_valid,
  output logic                    rpt_ready,
  input  logic [REPORT_W-1:0]     rpt_data
);

  // ==========================================================================
  // Expected reports and modes
  // ==========================================================================

  localparam logic [47:0] SENTINEL         = '1;
  localparam logic [47:0] UNSET            = 48'hFFFF_FFFF_FFFE;
  localparam real         LATENCY_LIMIT_NS = 10000.0;

  // FORBID flags every report, CHECK compares with the expected list and
  // IGNORE takes reports unchecked around a reset.
  localparam int FORBID = 0;
  localparam int CHECK  = 1;
  localparam int IGNORE = 2;

  logic [47:0] expected [DEPTH];
  real         taken_ns [DEPTH];
  int          count;
  int          limit;
  int          next;
  int          mode;
  int          received;
  int          errors;
  real         last_activity_ns;

  // rpt_ready pattern. Ready stays low until the power-on reset has been
  // released, since rpt_valid is unknown until the reset reaches the queue.
  bit          powered;
  bit          hold_low;
  int          ready_percent;
  int          stall_at;

  // Latency and detections
  int          stream_slot [SLICES];
  real         last_beat   [SLICES][16][OCCASIONS];
  bit          has_beat    [SLICES][16][OCCASIONS];
  int          detections  [16][OCCASIONS];
  int          detections_max;
  real         latency_max_ns;
  int          latency_count;

  // Last report transferred since the reset
  logic [47:0] last_report;
  bit          has_last;

  initial begin
    rpt_ready        = 1'b0;
    count            = 0;
    limit            = 0;
    next             = 0;
    mode             = FORBID;
    received         = 0;
    errors           = 0;
    last_activity_ns = 0.0;
    powered          = 1'b0;
    hold_low         = 1'b0;
    ready_percent    = 100;
    stall_at         = -1;
    latency_max_ns   = 0.0;
    latency_count    = 0;
    has_last         = 1'b0;
    clear_beats();
    clear_detections();
  end

  // A stream that sends no beat of a slot leaves no record of it, so a
  // record left by an earlier case must not stand in for one.
  function automatic void clear_beats();
    for (int s = 0; s < SLICES; s++) begin
      stream_slot[s] = -1;
      for (int n = 0; n < 16; n++)
        for (int o = 0; o < OCCASIONS; o++) begin
          last_beat[s][n][o] = 0.0;
          has_beat[s][n][o]  = 1'b0;
        end
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: report: %s (%0t)", message, $realtime);
    $error("report: %s", message);
  endfunction

  task automatic load(input string path);
    clear_beats();
    for (int i = 0; i < DEPTH; i++)
      expected[i] = UNSET;
    $readmemh(path, expected);
    count = -1;
    for (int i = 0; i < DEPTH && count < 0; i++) begin
      if (expected[i] == SENTINEL)
        count = i;
      else if (expected[i] == UNSET) begin
        fail($sformatf("%s is missing or ends without its sentinel", path));
        return;
      end
    end
    if (count <= 0)
      fail($sformatf("%s holds no reports or more than %0d", path, DEPTH - 1));
  endtask

  // Number of expected reports of one slot from a given one on
  function automatic int leading(input int slot, input int first = 0);
    for (int i = first; i < count; i++)
      if (int'(expected[i][45:42]) != slot)
        return i - first;
    return count - first;
  endfunction

  function automatic void clear_detections();
    detections_max = 0;
    for (int n = 0; n < 16; n++)
      for (int o = 0; o < OCCASIONS; o++)
        detections[n][o] = 0;
  endfunction

  function automatic void restart(input int reports, input int first = 0);
    limit = first + reports;
    next  = first;
    mode  = CHECK;
    clear_detections();
  endfunction

  function automatic bit complete();
    return mode == CHECK && next >= limit;
  endfunction

  function automatic string describe(input logic [47:0] report);
    case (report[41:40])
      REPORT_DETECTION:
        return $sformatf("detection occasion %0d slot %0d window %0d bin %0d fraction %0d power %0d",
                         report[47:46], report[45:42], report[39:34], report[33:26],
                         $signed(report[25:21]), report[20:0]);
      REPORT_END:
        return $sformatf("end occasion %0d slot %0d count %0d flags %h noise %0d",
                         report[47:46], report[45:42], report[37:34], report[25:21], report[20:0]);
      REPORT_ERROR:
        return $sformatf("error occasion %0d slot %0d code %0d",
                         report[47:46], report[45:42], report[39:34]);
      default:
        return $sformatf("unknown kind %0d", report[41:40]);
    endcase
  endfunction

  // ==========================================================================
  // Beats and reports
  // ==========================================================================

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++)
      if (smp_valid[s] === 1'b1 && smp_ready[s] === 1'b1)
        note_beat(s, smp_tag[s*TAG_W +: TAG_W]);

    if (rpt_valid === 1'b1 && rpt_ready === 1'b1)
      take_report(rpt_data);

    // rpt_data holds the last report transferred while rpt_valid is low
    if (rst_n !== 1'b1)
      has_last = 1'b0;
    else if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      last_report = rpt_data;
      has_last    = 1'b1;
    end
    else if (rpt_valid === 1'b0 && has_last && rpt_data !== last_report)
      fail($sformatf("rpt_data %h while rpt_valid is low, last report transferred %h",
                     rpt_data, last_report));

    if (stall_at >= 0 && received >= stall_at) begin
      hold_low = 1'b1;
      stall_at = -1;
    end
    rpt_ready <= powered && !hold_low && (int'($urandom % 100) < ready_percent);
  end

  always @(posedge rst_n)
    powered = 1'b1;

  function automatic void note_beat(input int stream, input logic [TAG_W-1:0] tag);
    int slot;
    if (tag[6:0] >= 7'(MARK_BASE)) begin
      slot = int'(tag[6:0]) - MARK_BASE;
      stream_slot[stream] = slot;
      for (int o = 0; o < OCCASIONS; o++)
        has_beat[stream][slot][o] = 1'b0;
    end
    slot = stream_slot[stream];
    if (slot < 0)
      return;
    has_beat[stream][slot][tag[8:7]]  = 1'b1;
    last_beat[stream][slot][tag[8:7]] = $realtime;
  endfunction

  // Latency runs from the latest of the four streams' last accepted beats of
  // the occasion to the transfer. Error reports have no preamble and are
  // left out of the limit.
  function automatic void take_report(input logic [47:0] report);
    int  occasion;
    int  slot;
    real start;
    bit  found;
    received++;
    last_activity_ns = $realtime;
    occasion = int'(report[47:46]);
    slot     = int'(report[45:42]);

    case (mode)
      FORBID:
        fail($sformatf("report while none is expected: %s", describe(report)));
      CHECK:
        if (next >= limit)
          fail($sformatf("report beyond the %0d expected: %s", limit, describe(report)));
        else begin
          if (report !== expected[next])
            fail($sformatf("report %0d is %h (%s), expected %h (%s)", next, report,
                           describe(report), expected[next], describe(expected[next])));
          taken_ns[next] = $realtime;
          next++;
        end
      default: ;
    endcase

    if (report[41:40] == REPORT_DETECTION) begin
      detections[slot][occasion]++;
      if (detections[slot][occasion] > detections_max)
        detections_max = detections[slot][occasion];
    end

    if (mode != CHECK || report[41:40] == REPORT_ERROR)
      return;
    found = 1'b0;
    start = 0.0;
    for (int s = 0; s < SLICES; s++)
      if (has_beat[s][slot][occasion] && (!found || last_beat[s][slot][occasion] > start)) begin
        start = last_beat[s][slot][occasion];
        found = 1'b1;
      end
    if (!found) begin
      fail($sformatf("no accepted beat for the occasion of %s", describe(report)));
      return;
    end
    latency_count++;
    if ($realtime - start > latency_max_ns)
      latency_max_ns = $realtime - start;
    if ($realtime - start > LATENCY_LIMIT_NS)
      fail($sformatf("report latency %0.1f ns above the 10,000 ns limit: %s",
                     $realtime - start, describe(report)));
  endfunction

endmodule
