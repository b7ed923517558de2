// ============================================================================
// stream_driver.sv
// Sample stream driver from a case file
// ============================================================================

`timescale 1ns/1ps

module stream_driver
  import prach_pkg::*;
#(
  parameter int DEPTH = 1 << 17
) (
  input  logic             clk,
  input  logic             run,
  output logic             smp_valid,
  input  logic             smp_ready,
  output logic [63:0]      smp_data,
  output logic [TAG_W-1:0] smp_tag
);

  // ==========================================================================
  // Beats
  // ==========================================================================

  localparam logic [95:0] SENTINEL = '1;
  localparam logic [95:0] UNSET    = {{95{1'b1}}, 1'b0};

  logic [95:0] beats [DEPTH];
  int          length;
  int          stop;
  int          position;
  int          wait_left;
  bit          showing;
  bit          finished;
  int          errors;

  // Measurements
  longint      cycle;
  int          accepted;
  int          repetition;
  longint      repetition_start;
  int          repetition_cycles;
  int          last_mark;
  bit          previous_first;
  bit          in_slot;
  real         last_activity_ns;

  initial begin
    smp_valid = 1'b0;
    smp_data  = '0;
    smp_tag   = '0;
    length    = 0;
    stop      = 0;
    errors    = 0;
    rewind();
    clear_measurements();
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: stream: %s (%0t)", message, $realtime);
    $error("stream: %s", message);
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = UNSET;
    $readmemh(path, beats);
    length = -1;
    for (int i = 0; i < DEPTH && length < 0; i++) begin
      if (beats[i] == SENTINEL)
        length = i;
      else if (beats[i] == UNSET) begin
        fail($sformatf("%s is missing or ends without its sentinel", path));
        return;
      end else if (beats[i][79:76] != 4'h0) begin
        fail($sformatf("%s line %0d has a non-zero reserved field", path, i));
        return;
      end
    end
    if (length <= 0)
      fail($sformatf("%s holds no beats or more than %0d", path, DEPTH - 1));
    stop = length;
  endtask

  // Position of the n-th slot mark
  function automatic int mark_index(input int n);
    int seen;
    seen = 0;
    for (int i = 0; i < length; i++)
      if (beats[i][70:64] >= 7'(MARK_BASE)) begin
        if (seen == n)
          return i;
        seen++;
      end
    return length;
  endfunction

  // Position of the first beat of an occasion after the n-th slot mark
  function automatic int occasion_index(input int n, input logic [1:0] occasion);
    for (int i = mark_index(n); i < length; i++)
      if (beats[i][72:71] == occasion)
        return i;
    return length;
  endfunction

  function automatic void rewind();
    position  = 0;
    wait_left = -1;
    showing   = 1'b0;
    finished  = 1'b0;
  endfunction

  function automatic void clear_measurements();
    cycle             = 0;
    accepted          = 0;
    repetition        = 0;
    repetition_start  = 0;
    repetition_cycles = 0;
    last_mark         = -1;
    previous_first    = 1'b0;
    in_slot           = 1'b0;
    last_activity_ns  = 0.0;
  endfunction

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A beat is presented after gap cycles with valid low and held until it is
  // accepted. Low run pauses the stream at its position.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (showing && smp_ready === 1'b1) begin
      note_beat(beats[position]);
      position++;
      showing   = 1'b0;
      wait_left = -1;
    end

    if (!run) begin
      showing   = 1'b0;
      wait_left = -1;
    end else if (!showing && position < stop) begin
      if (wait_left < 0)
        wait_left = int'(beats[position][95:80]);
      if (wait_left == 0)
        showing = 1'b1;
      else
        wait_left--;
    end
    finished = !showing && position >= stop;

    smp_valid <= showing;
    if (showing) begin
      smp_data <= beats[position][63:0];
      smp_tag  <= beats[position][75:64];
    end else begin
      smp_data <= {$urandom, $urandom};
      smp_tag  <= TAG_W'($urandom);
    end
  end

  // Repetitions start at the beat of occasion 0, beam 0 that follows another
  // transform or the slot mark.
  function automatic void note_beat(input logic [95:0] beat);
    logic [6:0] pair;
    logic [1:0] occasion;
    logic [2:0] beam;
    pair     = beat[70:64];
    occasion = beat[72:71];
    beam     = beat[75:73];
    accepted++;
    last_activity_ns = $realtime;
    if (pair >= 7'(MARK_BASE)) begin
      last_mark        = int'(pair) - MARK_BASE;
      repetition       = 0;
      repetition_start = cycle;
      in_slot          = 1'b1;
    end else if (occasion == 0 && beam == 0 && !previous_first && in_slot) begin
      repetition++;
      if (repetition >= 2 && cycle - repetition_start > longint'(repetition_cycles))
        repetition_cycles = int'(cycle - repetition_start);
      repetition_start = cycle;
    end
    previous_first = (occasion == 0 && beam == 0);
  endfunction

endmodule
