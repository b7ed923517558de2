// ============================================================================
// top_report_queue.sv
// Report queue with credit return to the detector
// ============================================================================

module top_report_queue
  import prach_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Report bus from the detector
  input  logic                rep_valid,
  input  logic [REPORT_W-1:0] rep_data,
  output logic                rep_credit,

  // Report port
  output logic                rpt_valid,
  input  logic                rpt_ready,
  output logic [REPORT_W-1:0] rpt_data,

  // QUEUE register
  output logic [5:0]          count
);

  localparam int ENTRIES = REPORT_CREDITS;

  logic [REPORT_W-1:0] entry [ENTRIES];
  logic [4:0]          write_pointer;
  logic [4:0]          read_pointer;
  logic [5:0]          held;
  logic                head_valid;
  logic [REPORT_W-1:0] head_data;
  logic                credit;

  logic                push;
  logic                pop;
  logic [4:0]          second_pointer;
  logic [REPORT_W-1:0] second_data;
  logic [5:0]          held_next;

  assign push = rep_valid;
  assign pop  = head_valid & rpt_ready;

  assign second_pointer = read_pointer + 5'd1;
  assign held_next      = held + {5'd0, push} - {5'd0, pop};

  // Entry behind the head, taken from the report bus when it is arriving now
  assign second_data = (held == 6'd1) ? rep_data : entry[second_pointer];

  // ------------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= rep_data;
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and count
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      held          <= '0;
      head_valid    <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= second_pointer;
      end
      held       <= held_next;
      head_valid <= (held_next != 6'd0);
      credit     <= pop;
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  // The head of the queue is copied into a register so that the port is
  // driven straight from a flop.
  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= second_data;
    end else if (held == 6'd0) begin
      head_data <= rep_data;
    end
  end

  assign rpt_valid  = head_valid;
  assign rpt_data   = head_data;
  assign rep_credit = credit;
  assign count      = held;

endmodule
