// ============================================================================
// prach_pkg.sv
// Shared sizes, bus fields and codes
// ============================================================================

package prach_pkg;

  // Sizing
  localparam int LANES         = 1;
  localparam int BEAMS         = 8;
  localparam int OCCASIONS     = 4;
  localparam int PAIRS         = 70;
  localparam int SUBCARRIERS   = 139;
  localparam int BINS          = 256;
  localparam int MAX_REPS      = 12;
  localparam int MAX_DET       = 8;
  localparam int SLICES        = 4;

  // Arithmetic widths
  localparam int SAMPLE_W      = 16;
  localparam int FFT_W         = 24;
  localparam int TWIDDLE_W     = 16;
  localparam int LANE_POWER_W  = 28;
  localparam int PROFILE_W     = 32;
  localparam int SLICE_SUM_W   = 35;
  localparam int COMBINED_W    = 32;
  localparam int COEF_W        = 16;

  // Stream tag
  localparam int TAG_W         = 12;
  localparam int MARK_BASE     = 112;

  // Sum bus
  localparam int SUM_BUS_W     = 48;
  localparam logic [1:0] SUM_IDLE    = 2'd0;
  localparam logic [1:0] SUM_PROFILE = 2'd1;
  localparam logic [1:0] SUM_UPDATED = 2'd2;
  localparam logic [1:0] SUM_DONE    = 2'd3;

  // Command bus
  localparam int CMD_BUS_W     = 32;
  localparam logic [2:0] CMD_IDLE    = 3'd0;
  localparam logic [2:0] CMD_STREAM  = 3'd1;
  localparam logic [2:0] CMD_CANCEL  = 3'd2;
  localparam logic [2:0] CMD_COEF    = 3'd3;
  localparam logic [2:0] CMD_RELEASE = 3'd4;
  localparam int KERNEL_TAPS   = 17;

  // Configuration and response buses
  localparam int CFG_BUS_W     = 56;
  localparam int RSP_BUS_W     = 40;
  localparam logic [3:0] TARGET_DETECTOR   = 4'd4;
  localparam logic [3:0] TARGET_TOP        = 4'd5;
  localparam logic [3:0] TARGET_ALL_SLICES = 4'd8;

  // Reports
  localparam int REPORT_W      = 48;
  localparam int REPORT_CREDITS = 32;
  localparam logic [1:0] REPORT_DETECTION = 2'd0;
  localparam logic [1:0] REPORT_END       = 2'd1;
  localparam logic [1:0] REPORT_ERROR     = 2'd2;
  localparam logic [3:0] ERROR_TIMEOUT    = 4'd1;
  localparam logic [3:0] ERROR_SLOT       = 4'd2;

  // Register ring
  localparam int RING_W        = 16;
  localparam logic [5:0] RING_NODE = 6'd5;
  localparam logic [1:0] RING_READ     = 2'd1;
  localparam logic [1:0] RING_WRITE    = 2'd2;
  localparam logic [1:0] RING_RESPONSE = 2'd3;
  localparam logic [31:0] DESIGN_ID = 32'h5052_4348;

  // Scan chains
  localparam int SLICE_CHAINS    = 4;
  localparam int DETECTOR_CHAINS = 2;
  localparam int TOP_CHAINS      = 2;
  localparam int CHAINS = SLICES * SLICE_CHAINS + DETECTOR_CHAINS + TOP_CHAINS;

endpackage
