// ============================================================================
// det_regs.sv
// Detector registers and round-trip monitor
// ============================================================================

module det_regs
  import prach_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [CFG_BUS_W-1:0] cfg_data,
  output logic [RSP_BUS_W-1:0] rsp_data,

  output logic [6:0]           window_count,
  output logic [7:0]           window_length_m1,
  output logic [7:0]           thr_mult,
  output logic [23:0]          thr_min,
  output logic [3:0]           max_det,
  output logic [15:0]          timeout,

  output logic                 kernel_write,
  output logic                 kernel_read,
  output logic [6:0]           kernel_addr,
  output logic [63:0]          kernel_wdata,
  input  logic                 kernel_rdata_valid,
  input  logic [63:0]          kernel_rdata,

  input  logic                 busy,
  input  logic [3:0]           status_set,

  input  logic                 cancel_sent,
  input  logic [SLICES-1:0]    first_update
);

  // Register offsets
  localparam logic [11:0] OFFSET_WINDOW      = 12'h000;
  localparam logic [11:0] OFFSET_THR_MULT    = 12'h001;
  localparam logic [11:0] OFFSET_THR_MIN     = 12'h002;
  localparam logic [11:0] OFFSET_MAX_DET     = 12'h003;
  localparam logic [11:0] OFFSET_TIMEOUT     = 12'h004;
  localparam logic [11:0] OFFSET_KERNEL_ADDR = 12'h005;
  localparam logic [11:0] OFFSET_KERNEL_HI   = 12'h006;
  localparam logic [11:0] OFFSET_KERNEL_LO   = 12'h007;
  localparam logic [11:0] OFFSET_RTT0        = 12'h008;
  localparam logic [11:0] OFFSET_RTT3        = 12'h00B;
  localparam logic [11:0] OFFSET_STATUS      = 12'h00C;
  localparam logic [11:0] OFFSET_BUSY        = 12'h00D;

  // Longest window length L that keeps W x L within 256, 0 for a W out of range
  function automatic logic [8:0] longest_window(logic [6:0] count);
    logic [8:0] length;
    length = '0;
    for (int w = 1; w <= 64; w++) begin
      if (count == 7'(w))
        length = 9'(256 / w);
    end
    return length;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration bus input register
  // --------------------------------------------------------------------------

  logic        cfg_valid;
  logic [54:0] cfg_fields;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= cfg_data[55];
  end

  always_ff @(posedge clk) begin
    cfg_fields <= cfg_data[54:0];
  end

  logic        request;
  logic        write;
  logic [11:0] offset;
  logic [31:0] wdata;
  logic [5:0]  tag;

  assign write   = cfg_fields[54];
  assign offset  = cfg_fields[49:38];
  assign wdata   = cfg_fields[37:6];
  assign tag     = cfg_fields[5:0];
  assign request = cfg_valid && cfg_fields[53:50] == TARGET_DETECTOR;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic        kernel_waiting;
  logic [5:0]  kernel_tag;
  logic        respond;
  logic        error;
  logic [31:0] read_value;
  logic [7:0]  rtt [SLICES];
  logic [3:0]  status;
  logic [31:0] kernel_hi;
  logic        decode;

  assign decode = request && !kernel_waiting;

  always_comb begin
    respond    = decode;
    error      = 1'b0;
    read_value = '0;
    case (offset)
      OFFSET_WINDOW: begin
        read_value = {16'd0, window_length_m1, 1'b0, window_count};
        error      = write && {1'b0, wdata[15:8]} >= longest_window(wdata[6:0]);
      end
      OFFSET_THR_MULT: begin
        read_value = {24'd0, thr_mult};
      end
      OFFSET_THR_MIN: begin
        read_value = {8'd0, thr_min};
      end
      OFFSET_MAX_DET: begin
        read_value = {28'd0, max_det};
        error      = write && (wdata[3:0] == 4'd0 || wdata[3:0] > 4'(prach_pkg::MAX_DET));
      end
      OFFSET_TIMEOUT: begin
        read_value = {16'd0, timeout};
      end
      OFFSET_KERNEL_ADDR: begin
        read_value = {25'd0, kernel_addr};
      end
      OFFSET_KERNEL_HI: begin
        read_value = kernel_hi;
      end
      OFFSET_KERNEL_LO: begin
        error   = busy;
        respond = decode && (write || busy);
      end
      OFFSET_STATUS: begin
        read_value = {28'd0, status};
      end
      OFFSET_BUSY: begin
        read_value = {31'd0, busy};
        error      = write;
      end
      default: begin
        if (offset >= OFFSET_RTT0 && offset <= OFFSET_RTT3) begin
          read_value = {24'd0, rtt[offset[1:0]]};
          error      = write;
        end
        else begin
          error = 1'b1;
        end
      end
    endcase
  end

  logic apply;

  assign apply        = decode && !error;
  assign kernel_write = apply && write && offset == OFFSET_KERNEL_LO;
  assign kernel_read  = apply && !write && offset == OFFSET_KERNEL_LO;
  assign kernel_wdata = {kernel_hi, wdata};

  // Kernel read waits for the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n)
      kernel_waiting <= 1'b0;
    else if (kernel_read)
      kernel_waiting <= 1'b1;
    else if (kernel_rdata_valid)
      kernel_waiting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (kernel_read)
      kernel_tag <= tag;
  end

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------

  logic        rsp_valid;
  logic [38:0] rsp_fields;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= respond || (kernel_waiting && kernel_rdata_valid);
  end

  always_ff @(posedge clk) begin
    if (kernel_waiting && kernel_rdata_valid)
      rsp_fields <= {1'b0, kernel_tag, kernel_rdata[31:0]};
    else if (error || write)
      rsp_fields <= {error, tag, 32'd0};
    else
      rsp_fields <= {1'b0, tag, read_value};
  end

  assign rsp_data = {rsp_valid, rsp_fields};

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count     <= 7'd16;
      window_length_m1 <= 8'd15;
      thr_mult         <= 8'd64;
      thr_min          <= '0;
      max_det          <= 4'(prach_pkg::MAX_DET);
      timeout          <= 16'h0100;
      kernel_addr      <= '0;
      kernel_hi        <= '0;
    end
    else begin
      if (apply && write) begin
        case (offset)
          OFFSET_WINDOW: begin
            window_count     <= wdata[6:0];
            window_length_m1 <= wdata[15:8];
          end
          OFFSET_THR_MULT:    thr_mult    <= wdata[7:0];
          OFFSET_THR_MIN:     thr_min     <= wdata[23:0];
          OFFSET_MAX_DET:     max_det     <= wdata[3:0];
          OFFSET_TIMEOUT:     timeout     <= wdata[15:0];
          OFFSET_KERNEL_ADDR: kernel_addr <= wdata[6:0];
          OFFSET_KERNEL_HI:   kernel_hi   <= wdata;
          default: begin
          end
        endcase
      end
      if (kernel_write || (kernel_waiting && kernel_rdata_valid))
        kernel_addr <= kernel_addr + 7'd1;
      if (kernel_waiting && kernel_rdata_valid)
        kernel_hi <= kernel_rdata[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [3:0] status_clear;

  assign status_clear = apply && write && offset == OFFSET_STATUS ? wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // --------------------------------------------------------------------------
  // Round-trip monitor
  // --------------------------------------------------------------------------

  // elapsed reads n in the cycle after the n-th edge that follows the CANCEL
  // beat's load into the command output register, which is the cycle in
  // which a sum loaded at that edge shows in the combiner's input register.
  logic [7:0]        elapsed;
  logic [SLICES-1:0] rtt_clear;

  always_ff @(posedge clk) begin
    if (!rst_n)
      elapsed <= '0;
    else if (cancel_sent)
      elapsed <= 8'd1;
    else if (elapsed != 8'hFF)
      elapsed <= elapsed + 8'd1;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      rtt_clear[s] = apply && !write && offset == OFFSET_RTT0 + 12'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++)
        rtt[s] <= '0;
    end
    else begin
      for (int s = 0; s < SLICES; s++) begin
        if (first_update[s] && (rtt_clear[s] || elapsed > rtt[s]))
          rtt[s] <= elapsed;
        else if (rtt_clear[s])
          rtt[s] <= '0;
      end
    end
  end

endmodule
