// ============================================================================
// top_ring_master.sv
// Configuration master and top registers
// ============================================================================

module top_ring_master
  import prach_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,

  // Requests from the ring, {write, address, write data}
  input  logic                 request_valid,
  input  logic [48:0]          request_data,
  output logic                 request_pop,

  // Responses to the ring, {error, read data}
  output logic                 response_valid,
  output logic [32:0]          response_data,

  // Partition buses
  output logic [CFG_BUS_W-1:0] cfg_data,
  input  logic [RSP_BUS_W-1:0] rsp_data,

  input  logic [5:0]           queue_count
);

  localparam logic [11:0] OFFSET_ID      = 12'h000;
  localparam logic [11:0] OFFSET_SCRATCH = 12'h001;
  localparam logic [11:0] OFFSET_QUEUE   = 12'h002;
  localparam logic [5:0]  TIMEOUT_LAST   = 6'd63;

  typedef enum logic [1:0] {
    MASTER_IDLE   = 2'd0,
    MASTER_DECODE = 2'd1,
    MASTER_WAIT   = 2'd2,
    MASTER_REPLY  = 2'd3
  } master_state_t;

  master_state_t state;
  logic          discard;

  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;
  logic [5:0]    tag;
  logic [5:0]    timer;
  logic          reply_error;
  logic [31:0]   reply_read;
  logic [31:0]   scratch;

  logic          cfg_valid;
  logic          cfg_write;
  logic [15:0]   cfg_address;
  logic [31:0]   cfg_write_data;
  logic [5:0]    cfg_tag;

  logic          rsp_valid;
  logic          rsp_error;
  logic [5:0]    rsp_tag;
  logic [31:0]   rsp_read;

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic [3:0]  target;
  logic [11:0] offset;
  logic        to_partition;
  logic        to_top;
  logic        top_error;
  logic [31:0] top_read;

  assign target       = access_address[15:12];
  assign offset       = access_address[11:0];
  assign to_partition = (target <= TARGET_DETECTOR) ||
                        (target == TARGET_ALL_SLICES && access_write);
  assign to_top       = (target == TARGET_TOP);

  always_comb begin
    top_error = 1'b0;
    top_read  = 32'd0;
    case (offset)
      OFFSET_ID: begin
        top_error = access_write;
        top_read  = DESIGN_ID;
      end
      OFFSET_SCRATCH: begin
        top_read = scratch;
      end
      OFFSET_QUEUE: begin
        top_error = access_write;
        top_read  = {26'd0, queue_count};
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Response input register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_data[39];
    end
  end

  always_ff @(posedge clk) begin
    rsp_error <= rsp_data[38];
    rsp_tag   <= rsp_data[37:32];
    rsp_read  <= rsp_data[31:0];
  end

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------

  assign request_pop = (state == MASTER_IDLE) & request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= MASTER_IDLE;
      discard   <= 1'b0;
      tag       <= '0;
      scratch   <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;

      case (state)
        MASTER_IDLE: begin
          if (request_pop) begin
            state <= MASTER_DECODE;
          end
        end

        MASTER_DECODE: begin
          if (to_partition) begin
            cfg_valid <= 1'b1;
            tag       <= tag + 6'd1;
            state     <= MASTER_WAIT;
          end else begin
            if (to_top && offset == OFFSET_SCRATCH && access_write) begin
              scratch <= access_data;
            end
            state <= MASTER_REPLY;
          end
        end

        MASTER_WAIT: begin
          if ((rsp_valid && rsp_tag == tag) || timer == TIMEOUT_LAST) begin
            state <= MASTER_REPLY;
          end
        end

        default: begin
          state <= MASTER_IDLE;
        end
      endcase

      // An access that outlives a stop of the crossing still completes at
      // the partitions, but its response must not reach the restarted FIFO.
      if (state == MASTER_IDLE) begin
        discard <= 1'b0;
      end else if (!run) begin
        discard <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Access registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (request_pop) begin
      access_write   <= request_data[48];
      access_address <= request_data[47:32];
      access_data    <= request_data[31:0];
    end

    if (state == MASTER_DECODE) begin
      timer          <= '0;
      cfg_write      <= access_write;
      cfg_address    <= access_address;
      cfg_write_data <= access_data;
      cfg_tag        <= tag + 6'd1;
      reply_error    <= ~to_top | top_error;
      reply_read     <= (to_top & ~top_error & ~access_write) ? top_read : 32'd0;
    end else if (state == MASTER_WAIT) begin
      timer <= timer + 6'd1;
      if (rsp_valid && rsp_tag == tag) begin
        reply_error <= rsp_error;
        reply_read  <= (rsp_error | access_write) ? 32'd0 : rsp_read;
      end else begin
        reply_error <= 1'b1;
        reply_read  <= 32'd0;
      end
    end
  end

  assign cfg_data       = {cfg_valid, cfg_write, cfg_address, cfg_write_data, cfg_tag};
  assign response_valid = (state == MASTER_REPLY) & ~discard;
  assign response_data  = {reply_error, reply_read};

endmodule
