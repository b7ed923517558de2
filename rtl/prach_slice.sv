// ============================================================================
// prach_slice.sv
// Beam slice partition top
// ============================================================================

module prach_slice
  import prach_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic [1:0]              slice_id,

  input  logic                    smp_valid,
  output logic                    smp_ready,
  input  logic [63:0]             smp_data,
  input  logic [TAG_W-1:0]        smp_tag,

  output logic [SUM_BUS_W-1:0]    sum_data,
  input  logic [SUM_BUS_W-1:0]    thru_in_0,
  input  logic [SUM_BUS_W-1:0]    thru_in_1,
  input  logic [SUM_BUS_W-1:0]    thru_in_2,
  output logic [SUM_BUS_W-1:0]    thru_out_0,
  output logic [SUM_BUS_W-1:0]    thru_out_1,
  output logic [SUM_BUS_W-1:0]    thru_out_2,

  input  logic [CMD_BUS_W-1:0]    cmd_in_data,
  output logic [CMD_BUS_W-1:0]    cmd_out_data,

  input  logic [CFG_BUS_W-1:0]    cfg_data,
  output logic [RSP_BUS_W-1:0]    rsp_data
);

  logic                               test_enable;
  logic [1:0]                         slice_id_q;
  logic [2:0]                         command_kind;
  logic [CMD_BUS_W-4:0]               command_fields;
  logic [CMD_BUS_W-1:0]               command;

  // Ingress to lanes and profile
  logic [LANES-1:0]                   beat_valid;
  logic [LANES-1:0]                   beat_ready;
  logic [LANES-1:0][63:0]             beat_data;
  logic [LANES-1:0]                   beat_first;
  logic [LANES-1:0][7:0]              beat_root;
  logic [LANES-1:0]                   desc_valid;
  logic [1:0]                         desc_occasion;
  logic [2:0]                         desc_beam;
  logic                               desc_first_rep;
  logic                               desc_last_rep;
  logic [3:0]                         desc_slot;
  logic                               desc_error;
  logic [OCCASIONS-1:0]               late_error;
  logic [OCCASIONS-1:0]               done_sent;

  // Ingress and registers
  logic                               mark_valid;
  logic [3:0]                         mark_slot;
  logic [OCCASIONS-1:0][7:0]          active_root;
  logic [2:0]                         active_occ_count;
  logic [3:0]                         active_rep_count;
  logic [5:0]                         status_set;

  // Exponential tables
  logic [LANES-1:0]                   lane_idle;
  logic                               table_write;
  logic                               table_read;
  logic [7:0]                         table_addr;
  logic [31:0]                        table_wdata;
  logic [LANES-1:0][31:0]             table_rdata;
  logic [LANES-1:0]                   table_rdata_valid;

  // Lane outputs
  logic [LANES-1:0]                   power_valid;
  logic [LANES-1:0][LANE_POWER_W-1:0] power;
  logic [LANES-1:0][7:0]              power_position;

  // Profile access
  logic                               combine_active;
  logic                               combine_read;
  logic [1:0]                         combine_occasion;
  logic [7:0]                         combine_address;
  logic                               cancel_active;
  logic                               cancel_valid;
  logic                               cancel_write;
  logic [1:0]                         cancel_occasion;
  logic [7:0]                         cancel_address;
  logic [3:0][63:0]                   cancel_wdata;
  logic [3:0][63:0]                   access_rdata;

  // Sum bus sources
  logic                               combine_beat_valid;
  logic [7:0]                         combine_beat_bin;
  logic [SLICE_SUM_W-1:0]             combine_beat_sum;
  logic                               cancel_beat_valid;
  logic [7:0]                         cancel_beat_bin;
  logic [SLICE_SUM_W-1:0]             cancel_beat_sum;
  logic                               done_valid;
  logic [1:0]                         done_occasion;
  logic [3:0]                         done_slot;
  logic                               done_error;
  logic                               done_accept;
  logic [1:0]                         sum_kind;
  logic [SUM_BUS_W-3:0]               sum_fields;
  logic [1:0]                         sum_kind_q;
  logic [SUM_BUS_W-3:0]               sum_fields_q;

  assign test_enable = scan_en | test_mode;

  // --------------------------------------------------------------------------
  // Edge registers and feedthroughs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_kind <= CMD_IDLE;
    end else begin
      command_kind <= cmd_in_data[31:29];
    end
    command_fields <= cmd_in_data[28:0];
  end

  assign command      = {command_kind, command_fields};
  assign cmd_out_data = cmd_in_data;
  assign thru_out_0   = thru_in_0;
  assign thru_out_1   = thru_in_1;
  assign thru_out_2   = thru_in_2;
  assign scan_out     = '0;

  // --------------------------------------------------------------------------
  // Ingress and registers
  // --------------------------------------------------------------------------

  slice_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_data         (smp_data),
    .smp_tag          (smp_tag),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_first       (beat_first),
    .beat_root        (beat_root),
    .desc_valid       (desc_valid),
    .desc_occasion    (desc_occasion),
    .desc_beam        (desc_beam),
    .desc_first_rep   (desc_first_rep),
    .desc_last_rep    (desc_last_rep),
    .desc_slot        (desc_slot),
    .desc_error       (desc_error),
    .mark_valid       (mark_valid),
    .mark_slot        (mark_slot),
    .active_root      (active_root),
    .active_occ_count (active_occ_count),
    .active_rep_count (active_rep_count),
    .status_set       (status_set),
    .cmd_data         (command),
    .done_sent        (done_sent),
    .late_error       (late_error)
  );

  slice_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_id          (slice_id_q),
    .cfg_data          (cfg_data),
    .rsp_data          (rsp_data),
    .mark_valid        (mark_valid),
    .mark_slot         (mark_slot),
    .status_set        (status_set),
    .active_root       (active_root),
    .active_occ_count  (active_occ_count),
    .active_rep_count  (active_rep_count),
    .lane_idle         (lane_idle),
    .table_write       (table_write),
    .table_read        (table_read),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_rdata       (table_rdata[0]),
    .table_rdata_valid (table_rdata_valid[0])
  );

  // --------------------------------------------------------------------------
  // Transform lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic              x_valid;
    logic              x_ready;
    logic [15:0]       x_re;
    logic [15:0]       x_im;
    logic              transform_valid;
    logic [FFT_W-1:0]  transform_re;
    logic [FFT_W-1:0]  transform_im;
    logic [7:0]        transform_position;

    lane_rotator u_rotator (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .beat_valid        (beat_valid[l]),
      .beat_ready        (beat_ready[l]),
      .beat_data         (beat_data[l]),
      .beat_first        (beat_first[l]),
      .root              (beat_root[l]),
      .table_write       (table_write),
      .table_read        (table_read),
      .table_addr        (table_addr),
      .table_wdata       (table_wdata),
      .table_rdata       (table_rdata[l]),
      .table_rdata_valid (table_rdata_valid[l]),
      .idle              (lane_idle[l]),
      .x_valid           (x_valid),
      .x_re              (x_re),
      .x_im              (x_im),
      .x_ready           (x_ready)
    );

    lane_ifft u_ifft (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .in_valid     (x_valid),
      .in_ready     (x_ready),
      .in_re        (x_re),
      .in_im        (x_im),
      .out_valid    (transform_valid),
      .out_re       (transform_re),
      .out_im       (transform_im),
      .out_position (transform_position)
    );

    lane_power u_power (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (transform_valid),
      .in_re          (transform_re),
      .in_im          (transform_im),
      .in_position    (transform_position),
      .power_valid    (power_valid[l]),
      .power          (power[l]),
      .power_position (power_position[l])
    );

  end

  // --------------------------------------------------------------------------
  // Profiles, stream and cancellation
  // --------------------------------------------------------------------------

  slice_profile u_profile (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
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

  // --------------------------------------------------------------------------
  // Sum output register
  // --------------------------------------------------------------------------

  // Profile and updated-sum beats first, a done beat waits for an idle cycle
  assign done_accept = !combine_beat_valid && !cancel_beat_valid;

  always_comb begin
    sum_kind   = SUM_IDLE;
    sum_fields = '0;
    if (combine_beat_valid) begin
      sum_kind   = SUM_PROFILE;
      sum_fields = {combine_occasion, combine_beat_bin, 1'b0, combine_beat_sum};
    end else if (cancel_beat_valid) begin
      sum_kind   = SUM_UPDATED;
      sum_fields = {cancel_occasion, cancel_beat_bin, 1'b0, cancel_beat_sum};
    end else if (done_valid) begin
      sum_kind   = SUM_DONE;
      sum_fields = {done_occasion, done_slot, done_error, 39'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_kind_q <= SUM_IDLE;
    end else begin
      sum_kind_q <= sum_kind;
    end
    sum_fields_q <= sum_fields;
  end

  assign sum_data = {sum_kind_q, sum_fields_q};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      stream_and_cancel: assert (!(combine_beat_valid && cancel_beat_valid))
        else $error("profile and updated-sum beats in one cycle");
    end
  end

endmodule
