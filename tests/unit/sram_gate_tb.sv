// ============================================================================
// sram_gate_tb.sv
// Unit test of the gated SRAM clock pins
// ============================================================================

`timescale 1ps / 1ps

// ============================================================================
// Single-port wrapper check
// ============================================================================

module sram_gate_sp_check #(
  parameter string NAME      = "",
  parameter int    ADDR_BITS = 8,
  parameter int    DATA_BITS = 64,
  parameter int    CYCLES    = 8000
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 macro_clk,
  input  logic                 macro_we,
  input  logic [ADDR_BITS-1:0] macro_addr,
  input  logic [DATA_BITS-1:0] macro_wdata,
  output logic                 ce,
  output logic                 we,
  output logic [ADDR_BITS-1:0] addr,
  output logic [DATA_BITS-1:0] wdata,
  input  logic [DATA_BITS-1:0] rdata
);

  localparam int WORDS      = 1 << ADDR_BITS;
  localparam int LAST       = CYCLES + 16;
  localparam int FIRST_EDGE = 4;
  localparam int SHOWN      = 10;

  typedef enum int {IDLE, BURST, SPARSE, WRITE_READ} mode_t;

  int passed = 0;
  int failed = 0;
  bit done   = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= SHOWN)
        $display("MISS %s: %s", NAME, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // Index c holds the request driven in cycle c, which the wrapper samples
  // at rising edge c + 1.
  logic                 request_ce    [LAST];
  logic                 request_we    [LAST];
  logic [ADDR_BITS-1:0] request_addr  [LAST];
  logic [DATA_BITS-1:0] request_wdata [LAST];

  int                   cycle = -1;
  mode_t                mode  = IDLE;
  int                   left  = FIRST_EDGE + 4;
  logic [ADDR_BITS-1:0] pool [8];
  bit                   read_due = 1'b0;
  logic [ADDR_BITS-1:0] read_due_addr;

  initial begin
    ce    = 1'b0;
    we    = 1'b0;
    addr  = '0;
    wdata = '0;
    for (int i = 0; i < 8; i++)
      pool[i] = ADDR_BITS'($urandom());
  end

  function automatic logic [ADDR_BITS-1:0] pick_addr();
    if ($urandom_range(1) == 0)
      return pool[3'($urandom_range(7))];
    return ADDR_BITS'($urandom());
  endfunction

  always @(posedge clk) begin
    logic                 next_ce;
    logic                 next_we;
    logic [ADDR_BITS-1:0] next_addr;
    logic [DATA_BITS-1:0] next_wdata;

    cycle++;
    next_we    = 1'($urandom());
    next_addr  = pick_addr();
    next_wdata = DATA_BITS'({$urandom(), $urandom()});

    if (cycle >= CYCLES) begin
      next_ce = 1'b0;
    end
    else if (read_due) begin
      next_ce   = 1'b1;
      next_we   = 1'b0;
      next_addr = read_due_addr;
      read_due  = 1'b0;
    end
    else begin
      if (left == 0) begin
        mode = mode_t'($urandom_range(3));
        case (mode)
          IDLE:       left = $urandom_range(24, 1);
          BURST:      left = $urandom_range(32, 2);
          SPARSE:     left = $urandom_range(40, 8);
          WRITE_READ: left = $urandom_range(4, 1);
        endcase
      end
      left--;
      case (mode)
        IDLE:       next_ce = 1'b0;
        BURST:      next_ce = 1'b1;
        SPARSE:     next_ce = ($urandom_range(2) == 0);
        WRITE_READ: next_ce = 1'b1;
      endcase
      if (mode == WRITE_READ) begin
        next_we       = 1'b1;
        read_due      = 1'b1;
        read_due_addr = next_addr;
      end
    end

    request_ce[cycle]    = next_ce;
    request_we[cycle]    = next_we;
    request_addr[cycle]  = next_addr;
    request_wdata[cycle] = next_wdata;
    ce    <= next_ce;
    we    <= next_we;
    addr  <= next_addr;
    wdata <= next_wdata;
  end

  // --------------------------------------------------------------------------
  // Clock pin, pin registers and read data
  // --------------------------------------------------------------------------

  int pulses = 0;

  always @(posedge macro_clk)
    pulses++;

  logic                 test_seen [LAST];
  logic [DATA_BITS-1:0] memory    [WORDS];
  bit                   written   [WORDS];
  logic [DATA_BITS-1:0] rdata_before;
  logic                 we_before;
  logic [ADDR_BITS-1:0] addr_before;
  logic [DATA_BITS-1:0] wdata_before;

  int checked_reads    = 0;
  int unwritten_reads  = 0;
  int read_after_write = 0;
  int back_to_back     = 0;
  int idle_runs        = 0;
  int test_cycles      = 0;

  // Sampled at the falling edge after rising edge e, so that the pulses
  // counted are those of edge e alone. A request of cycle c clocks the macro
  // at edge c + 2 and its word reaches rdata at edge c + 3.
  always @(negedge clk) begin
    int                   e;
    int                   c;
    int                   count;
    bit                   expected;
    logic [ADDR_BITS-1:0] a;

    e     = cycle;
    count = pulses;
    pulses = 0;
    if (e >= 0 && e < LAST)
      test_seen[e] = test_enable;

    // Pulses of edge e
    if (e >= FIRST_EDGE && e < LAST) begin
      expected = request_ce[e - 2] || test_seen[e - 1];
      check(count == int'(expected),
            $sformatf("edge %0d: %0d macro clock pulses, %0d expected (request %0b, test_enable %0b)",
                      e, count, expected, request_ce[e - 2], test_seen[e - 1]));
      if (test_seen[e - 1])
        test_cycles++;
    end

    // Pin registers at edge e, loaded by the request of cycle e - 1
    if (e >= FIRST_EDGE && e < LAST) begin
      c = e - 1;
      if (request_ce[c]) begin
        check(macro_we === request_we[c] && macro_addr === request_addr[c],
              $sformatf("edge %0d: we_in %b, addr_in %h after the request of cycle %0d, %b and %h expected",
                        e, macro_we, macro_addr, c, request_we[c], request_addr[c]));
      end
      else begin
        check(macro_we === we_before,
              $sformatf("edge %0d: we_in changed from %b to %b without a request in cycle %0d",
                        e, we_before, macro_we, c));
        check(macro_addr === addr_before,
              $sformatf("edge %0d: addr_in changed from %h to %h without a request in cycle %0d",
                        e, addr_before, macro_addr, c));
      end
      if (request_ce[c] && request_we[c])
        check(macro_wdata === request_wdata[c],
              $sformatf("edge %0d: wd_in %h after the write of cycle %0d, %h expected",
                        e, macro_wdata, c, request_wdata[c]));
      else
        check(macro_wdata === wdata_before,
              $sformatf("edge %0d: wd_in changed from %h to %h without a write in cycle %0d",
                        e, wdata_before, macro_wdata, c));
    end
    we_before    = macro_we;
    addr_before  = macro_addr;
    wdata_before = macro_wdata;

    // Read data of the request of cycle e - 3
    if (e >= FIRST_EDGE && e < LAST) begin
      c = e - 3;
      if (request_ce[c]) begin
        a = request_addr[c];
        if (written[a]) begin
          check(rdata === memory[a],
                $sformatf("edge %0d: rdata %h after the %s of address %0d in cycle %0d, %h expected",
                          e, rdata, request_we[c] ? string'("write") : string'("read"), a, c, memory[a]));
          checked_reads++;
        end
        else begin
          unwritten_reads++;
        end
        if (request_we[c]) begin
          memory[a]  = request_wdata[c];
          written[a] = 1'b1;
        end
        if (request_ce[c - 1]) begin
          back_to_back++;
          if (request_we[c - 1] && !request_we[c] && request_addr[c - 1] == a)
            read_after_write++;
        end
      end
      else begin
        check(rdata === rdata_before,
              $sformatf("edge %0d: rdata changed to %h without an access in cycle %0d", e, rdata, c));
        if (request_ce[c - 1])
          idle_runs++;
      end
    end
    rdata_before = rdata;

    // Request mix reached
    if (e == LAST - 1) begin
      check(read_after_write >= 20, $sformatf("only %0d reads right after a write", read_after_write));
      check(back_to_back >= 500, $sformatf("only %0d back-to-back accesses", back_to_back));
      check(idle_runs >= 50, $sformatf("only %0d idle runs", idle_runs));
      check(checked_reads >= 1000, $sformatf("only %0d accesses with a known word", checked_reads));
      check(test_cycles >= 100, $sformatf("only %0d cycles with test_enable", test_cycles));
      $display("%s: %0d words checked, %0d reads right after a write, %0d back-to-back, %0d idle runs, %0d test_enable cycles, %0d accesses before a write skipped",
               NAME, checked_reads, read_after_write, back_to_back, idle_runs, test_cycles, unwritten_reads);
      done = 1'b1;
    end
  end

endmodule

// ============================================================================
// Register file check
// ============================================================================

module sram_gate_rf_check #(
  parameter string NAME      = "",
  parameter int    ADDR_BITS = 7,
  parameter int    DATA_BITS = 64,
  parameter int    CYCLES    = 8000
) (
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 write_clk,
  input  logic                 read_clk,
  input  logic [ADDR_BITS-1:0] macro_waddr,
  input  logic [DATA_BITS-1:0] macro_wdata,
  input  logic [ADDR_BITS-1:0] macro_raddr,
  output logic                 wen,
  output logic [ADDR_BITS-1:0] waddr,
  output logic [DATA_BITS-1:0] wdata,
  output logic                 ren,
  output logic [ADDR_BITS-1:0] raddr,
  input  logic [DATA_BITS-1:0] rdata
);

  localparam int WORDS      = 1 << ADDR_BITS;
  localparam int LAST       = CYCLES + 16;
  localparam int FIRST_EDGE = 4;
  localparam int SHOWN      = 10;

  typedef enum int {IDLE, BURST, SPARSE} mode_t;

  int passed = 0;
  int failed = 0;
  bit done   = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= SHOWN)
        $display("MISS %s: %s", NAME, what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic                 request_wen   [LAST];
  logic [ADDR_BITS-1:0] request_waddr [LAST];
  logic [DATA_BITS-1:0] request_wdata [LAST];
  logic                 request_ren   [LAST];
  logic [ADDR_BITS-1:0] request_raddr [LAST];

  int                   cycle      = -1;
  mode_t                write_mode = IDLE;
  mode_t                read_mode  = IDLE;
  int                   write_left = FIRST_EDGE + 4;
  int                   read_left  = FIRST_EDGE + 4;
  logic [ADDR_BITS-1:0] pool [8];
  bit                   read_due = 1'b0;
  logic [ADDR_BITS-1:0] read_due_addr;

  initial begin
    wen   = 1'b0;
    waddr = '0;
    wdata = '0;
    ren   = 1'b0;
    raddr = '0;
    for (int i = 0; i < 8; i++)
      pool[i] = ADDR_BITS'($urandom());
  end

  function automatic logic [ADDR_BITS-1:0] pick_addr();
    if ($urandom_range(1) == 0)
      return pool[3'($urandom_range(7))];
    return ADDR_BITS'($urandom());
  endfunction

  function automatic bit stream_request(inout mode_t mode, inout int left);
    if (left == 0) begin
      mode = mode_t'($urandom_range(2));
      case (mode)
        IDLE:   left = $urandom_range(24, 1);
        BURST:  left = $urandom_range(32, 2);
        SPARSE: left = $urandom_range(40, 8);
      endcase
    end
    left--;
    case (mode)
      IDLE:    return 1'b0;
      BURST:   return 1'b1;
      default: return $urandom_range(2) == 0;
    endcase
  endfunction

  // A write is followed by a read of its address in the next cycle one time
  // in four, and met by a read of the same address in its own cycle one time
  // in eight.
  always @(posedge clk) begin
    logic                 next_wen;
    logic [ADDR_BITS-1:0] next_waddr;
    logic [DATA_BITS-1:0] next_wdata;
    logic                 next_ren;
    logic [ADDR_BITS-1:0] next_raddr;

    cycle++;
    next_wen   = stream_request(write_mode, write_left);
    next_waddr = pick_addr();
    next_wdata = DATA_BITS'({$urandom(), $urandom()});
    next_ren   = stream_request(read_mode, read_left);
    next_raddr = pick_addr();

    if (read_due) begin
      next_ren   = 1'b1;
      next_raddr = read_due_addr;
      read_due   = 1'b0;
    end
    else if (next_wen && $urandom_range(7) == 0) begin
      next_ren   = 1'b1;
      next_raddr = next_waddr;
    end
    if (next_wen && $urandom_range(3) == 0) begin
      read_due      = 1'b1;
      read_due_addr = next_waddr;
    end

    if (cycle >= CYCLES) begin
      next_wen = 1'b0;
      next_ren = 1'b0;
    end

    request_wen[cycle]   = next_wen;
    request_waddr[cycle] = next_waddr;
    request_wdata[cycle] = next_wdata;
    request_ren[cycle]   = next_ren;
    request_raddr[cycle] = next_raddr;
    wen   <= next_wen;
    waddr <= next_waddr;
    wdata <= next_wdata;
    ren   <= next_ren;
    raddr <= next_raddr;
  end

  // --------------------------------------------------------------------------
  // Clock pins, pin registers and read data
  // --------------------------------------------------------------------------

  int write_pulses = 0;
  int read_pulses  = 0;

  always @(posedge write_clk)
    write_pulses++;

  always @(posedge read_clk)
    read_pulses++;

  logic                 test_seen [LAST];
  logic [DATA_BITS-1:0] memory    [WORDS];
  bit                   written   [WORDS];
  logic [DATA_BITS-1:0] rdata_before;
  logic [ADDR_BITS-1:0] waddr_before;
  logic [DATA_BITS-1:0] wdata_before;
  logic [ADDR_BITS-1:0] raddr_before;

  int checked_reads    = 0;
  int unwritten_reads  = 0;
  int read_after_write = 0;
  int same_cycle       = 0;
  int back_to_back     = 0;
  int idle_runs        = 0;
  int test_cycles      = 0;

  // A read of cycle c sees the writes of earlier cycles only. The write of
  // its own cycle reaches the array at the same edge c + 2, and the model
  // returns the old word then.
  always @(negedge clk) begin
    int                   e;
    int                   c;
    int                   write_count;
    int                   read_count;
    bit                   write_expected;
    bit                   read_expected;
    logic [ADDR_BITS-1:0] a;

    e            = cycle;
    write_count  = write_pulses;
    read_count   = read_pulses;
    write_pulses = 0;
    read_pulses  = 0;
    if (e >= 0 && e < LAST)
      test_seen[e] = test_enable;

    // Pulses of edge e
    if (e >= FIRST_EDGE && e < LAST) begin
      write_expected = request_wen[e - 2] || test_seen[e - 1];
      read_expected  = request_ren[e - 2] || test_seen[e - 1];
      check(write_count == int'(write_expected),
            $sformatf("edge %0d: %0d wclk pulses, %0d expected (wen %0b, test_enable %0b)",
                      e, write_count, write_expected, request_wen[e - 2], test_seen[e - 1]));
      check(read_count == int'(read_expected),
            $sformatf("edge %0d: %0d rclk pulses, %0d expected (ren %0b, test_enable %0b)",
                      e, read_count, read_expected, request_ren[e - 2], test_seen[e - 1]));
      if (test_seen[e - 1])
        test_cycles++;
    end

    // Pin registers at edge e, loaded by the requests of cycle e - 1
    if (e >= FIRST_EDGE && e < LAST) begin
      c = e - 1;
      if (request_wen[c]) begin
        check(macro_waddr === request_waddr[c] && macro_wdata === request_wdata[c],
              $sformatf("edge %0d: waddr_in %h, wdata_in %h after the write of cycle %0d, %h and %h expected",
                        e, macro_waddr, macro_wdata, c, request_waddr[c], request_wdata[c]));
      end
      else begin
        check(macro_waddr === waddr_before,
              $sformatf("edge %0d: waddr_in changed from %h to %h without a write in cycle %0d",
                        e, waddr_before, macro_waddr, c));
        check(macro_wdata === wdata_before,
              $sformatf("edge %0d: wdata_in changed from %h to %h without a write in cycle %0d",
                        e, wdata_before, macro_wdata, c));
      end
      if (request_ren[c])
        check(macro_raddr === request_raddr[c],
              $sformatf("edge %0d: raddr_in %h after the read of cycle %0d, %h expected",
                        e, macro_raddr, c, request_raddr[c]));
      else
        check(macro_raddr === raddr_before,
              $sformatf("edge %0d: raddr_in changed from %h to %h without a read in cycle %0d",
                        e, raddr_before, macro_raddr, c));
    end
    waddr_before = macro_waddr;
    wdata_before = macro_wdata;
    raddr_before = macro_raddr;

    // Read data of the requests of cycle e - 3
    if (e >= FIRST_EDGE && e < LAST) begin
      c = e - 3;
      if (request_ren[c]) begin
        a = request_raddr[c];
        if (written[a]) begin
          check(rdata === memory[a],
                $sformatf("edge %0d: rdata %h after the read of address %0d in cycle %0d, %h expected",
                          e, rdata, a, c, memory[a]));
          checked_reads++;
        end
        else begin
          unwritten_reads++;
        end
        if (request_ren[c - 1])
          back_to_back++;
        if (request_wen[c - 1] && request_waddr[c - 1] == a)
          read_after_write++;
        if (request_wen[c] && request_waddr[c] == a)
          same_cycle++;
      end
      else begin
        check(rdata === rdata_before,
              $sformatf("edge %0d: rdata changed to %h without a read in cycle %0d", e, rdata, c));
        if (request_ren[c - 1])
          idle_runs++;
      end
      if (request_wen[c]) begin
        memory[request_waddr[c]]  = request_wdata[c];
        written[request_waddr[c]] = 1'b1;
      end
    end
    rdata_before = rdata;

    // Request mix reached
    if (e == LAST - 1) begin
      check(read_after_write >= 20, $sformatf("only %0d reads right after a write", read_after_write));
      check(same_cycle >= 20, $sformatf("only %0d reads in the cycle of a write", same_cycle));
      check(back_to_back >= 500, $sformatf("only %0d back-to-back reads", back_to_back));
      check(idle_runs >= 50, $sformatf("only %0d idle runs", idle_runs));
      check(checked_reads >= 1000, $sformatf("only %0d reads with a known word", checked_reads));
      check(test_cycles >= 100, $sformatf("only %0d cycles with test_enable", test_cycles));
      $display("%s: %0d words checked, %0d reads right after a write, %0d in the cycle of a write, %0d back-to-back, %0d idle runs, %0d test_enable cycles, %0d reads before a write skipped",
               NAME, checked_reads, read_after_write, same_cycle, back_to_back, idle_runs, test_cycles, unwritten_reads);
      done = 1'b1;
    end
  end

endmodule

// ============================================================================
// Top
// ============================================================================

module sram_gate_tb;

  localparam int CLK_HALF = 339;
  localparam int CYCLES   = 8000;

  logic clk         = 1'b0;
  logic test_enable = 1'b0;
  int   cycle       = -1;

  always #CLK_HALF clk = ~clk;

  // Scan stretch, then a single cycle and a short run
  always @(posedge clk) begin
    cycle++;
    test_enable <= (cycle >= 4000 && cycle < 4400) || cycle == 6000 || (cycle >= 6100 && cycle < 6103);
  end

  // --------------------------------------------------------------------------
  // Wrappers
  // --------------------------------------------------------------------------

  logic        profile_ce;
  logic        profile_we;
  logic [7:0]  profile_addr;
  logic [63:0] profile_wdata;
  logic [63:0] profile_rdata;

  sram_sp_256x64 u_sp_256x64 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (profile_ce),
    .we          (profile_we),
    .addr        (profile_addr),
    .wdata       (profile_wdata),
    .rdata       (profile_rdata)
  );

  sram_gate_sp_check #(.NAME("sram_sp_256x64"), .ADDR_BITS(8), .DATA_BITS(64), .CYCLES(CYCLES)) u_check_256x64 (
    .clk         (clk),
    .test_enable (test_enable),
    .macro_clk   (u_sp_256x64.u_macro.clk),
    .macro_we    (u_sp_256x64.u_macro.we_in),
    .macro_addr  (u_sp_256x64.u_macro.addr_in),
    .macro_wdata (u_sp_256x64.u_macro.wd_in),
    .ce          (profile_ce),
    .we          (profile_we),
    .addr        (profile_addr),
    .wdata       (profile_wdata),
    .rdata       (profile_rdata)
  );

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  sram_sp_256x32 u_sp_256x32 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata)
  );

  sram_gate_sp_check #(.NAME("sram_sp_256x32"), .ADDR_BITS(8), .DATA_BITS(32), .CYCLES(CYCLES)) u_check_256x32 (
    .clk         (clk),
    .test_enable (test_enable),
    .macro_clk   (u_sp_256x32.u_macro.clk),
    .macro_we    (u_sp_256x32.u_macro.we_in),
    .macro_addr  (u_sp_256x32.u_macro.addr_in),
    .macro_wdata (u_sp_256x32.u_macro.wd_in),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata)
  );

  logic        kernel_ce;
  logic        kernel_we;
  logic [6:0]  kernel_addr;
  logic [63:0] kernel_wdata;
  logic [63:0] kernel_rdata;

  sram_sp_128x64 u_sp_128x64 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (kernel_ce),
    .we          (kernel_we),
    .addr        (kernel_addr),
    .wdata       (kernel_wdata),
    .rdata       (kernel_rdata)
  );

  sram_gate_sp_check #(.NAME("sram_sp_128x64"), .ADDR_BITS(7), .DATA_BITS(64), .CYCLES(CYCLES)) u_check_128x64 (
    .clk         (clk),
    .test_enable (test_enable),
    .macro_clk   (u_sp_128x64.u_macro.clk),
    .macro_we    (u_sp_128x64.u_macro.we_in),
    .macro_addr  (u_sp_128x64.u_macro.addr_in),
    .macro_wdata (u_sp_128x64.u_macro.wd_in),
    .ce          (kernel_ce),
    .we          (kernel_we),
    .addr        (kernel_addr),
    .wdata       (kernel_wdata),
    .rdata       (kernel_rdata)
  );

  logic        delay_wen;
  logic [6:0]  delay_waddr;
  logic [63:0] delay_wdata;
  logic        delay_ren;
  logic [6:0]  delay_raddr;
  logic [63:0] delay_rdata;

  sram_1r1w_128x64 u_1r1w_128x64 (
    .clk         (clk),
    .test_enable (test_enable),
    .wen         (delay_wen),
    .waddr       (delay_waddr),
    .wdata       (delay_wdata),
    .ren         (delay_ren),
    .raddr       (delay_raddr),
    .rdata       (delay_rdata)
  );

  sram_gate_rf_check #(.NAME("sram_1r1w_128x64"), .ADDR_BITS(7), .DATA_BITS(64), .CYCLES(CYCLES)) u_check_1r1w_128x64 (
    .clk         (clk),
    .test_enable (test_enable),
    .write_clk   (u_1r1w_128x64.u_macro.wclk),
    .read_clk    (u_1r1w_128x64.u_macro.rclk),
    .macro_waddr (u_1r1w_128x64.u_macro.waddr_in),
    .macro_wdata (u_1r1w_128x64.u_macro.wdata_in),
    .macro_raddr (u_1r1w_128x64.u_macro.raddr_in),
    .wen         (delay_wen),
    .waddr       (delay_waddr),
    .wdata       (delay_wdata),
    .ren         (delay_ren),
    .raddr       (delay_raddr),
    .rdata       (delay_rdata)
  );

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    int passed;
    int failed;

    wait (u_check_256x64.done && u_check_256x32.done && u_check_128x64.done && u_check_1r1w_128x64.done);
    passed = u_check_256x64.passed + u_check_256x32.passed + u_check_128x64.passed + u_check_1r1w_128x64.passed;
    failed = u_check_256x64.failed + u_check_256x32.failed + u_check_128x64.failed + u_check_1r1w_128x64.failed;
    $display("sram_gate_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "SRAM clock gate unit test failed");
    $finish;
  end

  initial begin
    #(2 * CLK_HALF * (CYCLES + 100));
    $fatal(1, "SRAM clock gate unit test timed out");
  end

endmodule
