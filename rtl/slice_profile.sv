// ============================================================================
// slice_profile.sv
// Profile SRAMs, accumulation and done beats
// ============================================================================

module slice_profile
  import prach_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

  // Descriptors from the ingress
  input  logic [LANES-1:0]                    desc_valid,
  input  logic [1:0]                          desc_occasion,
  input  logic [2:0]                          desc_beam,
  input  logic                                desc_first_rep,
  input  logic                                desc_last_rep,
  input  logic [3:0]                          desc_slot,
  input  logic                                desc_error,
  input  logic [OCCASIONS-1:0]                late_error,

  // Lane outputs
  input  logic [LANES-1:0]                    power_valid,
  input  logic [LANES-1:0][LANE_POWER_W-1:0]  power,
  input  logic [LANES-1:0][7:0]               power_position,

  // Access from slice_combine
  input  logic                                combine_active,
  input  logic                                combine_read,
  input  logic [1:0]                          combine_occasion,
  input  logic [7:0]                          combine_address,

  // Access from slice_cancel
  input  logic                                cancel_active,
  input  logic                                cancel_valid,
  input  logic                                cancel_write,
  input  logic [1:0]                          cancel_occasion,
  input  logic [7:0]                          cancel_address,
  input  logic [3:0][63:0]                    cancel_wdata,

  output logic [3:0][63:0]                    access_rdata,

  // Done beats
  output logic                                done_valid,
  output logic [1:0]                          done_occasion,
  output logic [3:0]                          done_slot,
  output logic                                done_error,
  input  logic                                done_accept,
  output logic [OCCASIONS-1:0]                done_sent
);

  localparam int SRAMS      = 16;
  localparam int DESC_DEPTH = 4;

  typedef struct packed {
    logic [1:0] occasion;
    logic [2:0] beam;
    logic       first_rep;
    logic       last_rep;
    logic [3:0] slot;
    logic       error;
  } descriptor_t;

  // One word of the read-modify-write pipeline
  typedef struct packed {
    logic                    first_rep;
    logic                    done;
    logic [3:0]              sram;
    logic [7:0]              address;
    logic [LANE_POWER_W-1:0] power_high;
    logic [LANE_POWER_W-1:0] power_low;
    logic [3:0]              slot;
    logic                    error;
  } word_t;

  typedef struct packed {
    logic                    done;
    logic [3:0]              sram;
    logic [7:0]              address;
    logic [63:0]             data;
    logic [3:0]              slot;
    logic                    error;
  } write_t;

  logic                                phase;

  logic   [LANES-1:0]                  pending_valid;
  logic   [LANES-1:0]                  stage1_valid;
  logic   [LANES-1:0]                  stage2_valid;
  logic   [LANES-1:0]                  stage3_valid;
  logic   [LANES-1:0]                  stage4_valid;
  logic   [LANES-1:0]                  stage5_valid;
  word_t  [LANES-1:0]                  pending;
  word_t  [LANES-1:0]                  stage1;
  word_t  [LANES-1:0]                  stage2;
  word_t  [LANES-1:0]                  stage3;
  word_t  [LANES-1:0]                  stage4;
  write_t [LANES-1:0]                  stage5;
  logic   [LANES-1:0][63:0]            stored_word;
  logic   [LANES-1:0]                  issue;

  logic   [SRAMS-1:0]                  sram_ce;
  logic   [SRAMS-1:0]                  sram_we;
  logic   [SRAMS-1:0][7:0]             sram_addr;
  logic   [SRAMS-1:0][63:0]            sram_wdata;
  logic   [SRAMS-1:0][63:0]            sram_rdata;

  logic   [SRAMS-1:0]                  lane_read;
  logic   [SRAMS-1:0]                  lane_write;
  logic   [SRAMS-1:0]                  combine_hit;
  logic   [SRAMS-1:0]                  cancel_hit;

  logic   [OCCASIONS-1:0]              done_pending;
  logic   [OCCASIONS-1:0][3:0]         done_slot_q;
  logic   [OCCASIONS-1:0]              done_error_q;
  logic   [OCCASIONS-1:0]              done_set;
  logic   [OCCASIONS-1:0][3:0]         done_set_slot;
  logic   [OCCASIONS-1:0]              done_set_error;
  logic   [OCCASIONS-1:0]              done_select;
  logic   [1:0]                        done_next;
  logic                                done_load;
  logic   [2:0][1:0]                   read_occasion;
  logic   [OCCASIONS-1:0]              lane_hold;

  // A lane reads a word in an even cycle and writes it back five cycles
  // later, so its reads and writes never meet on one SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    descriptor_t                 fifo [DESC_DEPTH];
    logic [1:0]                  write_pointer;
    logic [1:0]                  read_pointer;
    logic [2:0]                  count;
    logic                        push;
    logic                        pop;
    descriptor_t                 head;
    logic [LANE_POWER_W-1:0]     low_power;
    logic                        pair_done;
    logic [6:0]                  bin;
    logic [3:0]                  sram_index;
    logic [3:0]                  read_index;
    logic [PROFILE_W:0]          sum_low;
    logic [PROFILE_W:0]          sum_high;

    // Descriptor FIFO
    assign push = desc_valid[l];
    assign pop  = power_valid[l] && (power_position[l] == 8'd255);
    assign head = fifo[read_pointer];

    always_ff @(posedge clk) begin
      if (push) begin
        fifo[write_pointer] <= '{occasion:  desc_occasion,
                                 beam:      desc_beam,
                                 first_rep: desc_first_rep,
                                 last_rep:  desc_last_rep,
                                 slot:      desc_slot,
                                 error:     desc_error};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(push) - 3'(pop);
      end
    end

    // Pairing of positions 2m and 2m + 1
    assign pair_done = power_valid[l] && power_position[l][0];

    always_ff @(posedge clk) begin
      if (power_valid[l] && !power_position[l][0]) begin
        low_power <= power[l];
      end
    end

    // bitrev8(2m) is below 128, so only its low seven bits are kept
    always_comb begin
      for (int i = 0; i < 7; i++) begin
        bin[i] = power_position[l][7 - i];
      end
    end

    // With two lanes the beam parity equals the lane number
    if (LANES == 2) begin : g_two
      assign sram_index = {head.beam[1], 1'(l), head.occasion};
      assign read_index = {stage3[l].sram[3], 1'(l), stage3[l].sram[1:0]};
    end else begin : g_one
      assign sram_index = {head.beam[1:0], head.occasion};
      assign read_index = stage3[l].sram;
    end

    // Read slot
    assign issue[l] = pending_valid[l] && !phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[l] <= 1'b0;
      end else if (pair_done) begin
        pending_valid[l] <= 1'b1;
      end else if (issue[l]) begin
        pending_valid[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (pair_done) begin
        pending[l].first_rep  <= head.first_rep;
        pending[l].done       <= head.last_rep && (head.beam == 3'd7)
                              && power_position[l] == 8'd255;
        pending[l].sram       <= sram_index;
        pending[l].address    <= {head.beam[2], bin};
        pending[l].power_high <= power[l];
        pending[l].power_low  <= low_power;
        pending[l].slot       <= head.slot;
        pending[l].error      <= head.error;
      end
    end

    // Read latency
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_valid[l] <= 1'b0;
        stage2_valid[l] <= 1'b0;
        stage3_valid[l] <= 1'b0;
        stage4_valid[l] <= 1'b0;
        stage5_valid[l] <= 1'b0;
      end else begin
        stage1_valid[l] <= issue[l];
        stage2_valid[l] <= stage1_valid[l];
        stage3_valid[l] <= stage2_valid[l];
        stage4_valid[l] <= stage3_valid[l];
        stage5_valid[l] <= stage4_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      stage1[l] <= pending[l];
      stage2[l] <= stage1[l];
      stage3[l] <= stage2[l];
      stage4[l] <= stage3[l];
    end

    // Stored word, zero in repetition 0
    always_ff @(posedge clk) begin
      stored_word[l] <= stage3[l].first_rep ? 64'd0 : sram_rdata[read_index];
    end

    // Add and saturate
    assign sum_low  = {1'b0, stored_word[l][31:0]}  + (PROFILE_W + 1)'(stage4[l].power_low);
    assign sum_high = {1'b0, stored_word[l][63:32]} + (PROFILE_W + 1)'(stage4[l].power_high);

    always_ff @(posedge clk) begin
      stage5[l].done        <= stage4[l].done;
      stage5[l].sram        <= stage4[l].sram;
      stage5[l].address     <= stage4[l].address;
      stage5[l].data[31:0]  <= sum_low[PROFILE_W]  ? '1 : sum_low[31:0];
      stage5[l].data[63:32] <= sum_high[PROFILE_W] ? '1 : sum_high[31:0];
      stage5[l].slot        <= stage4[l].slot;
      stage5[l].error       <= stage4[l].error;
    end

    // Checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        descriptor_overflow: assert (!push || pop || count < 3'(DESC_DEPTH))
          else $error("lane %0d: descriptor FIFO overflow", l);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        descriptor_missing: assert (!power_valid[l] || count != 3'd0)
          else $error("lane %0d: lane output without a descriptor", l);
      end
    end

    if (LANES == 2) begin : g_parity_check
      always_ff @(posedge clk) begin
        if (rst_n) begin
          lane_parity: assert (!push || desc_beam[0] == 1'(l))
            else $error("lane %0d: descriptor of beam %0d", l, desc_beam);
        end
      end
    end

    // A second word can only arrive two power beats after the first
    always_ff @(posedge clk) begin
      if (rst_n) begin
        pending_overrun: assert (!pair_done || !pending_valid[l] || issue[l])
          else $error("lane %0d: pairing overran the read slot", l);
      end
    end

  end

  // --------------------------------------------------------------------------
  // SRAMs and their requests
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < SRAMS; j++) begin : g_sram

    localparam int LANE     = (j / 4) % LANES;
    localparam int OCCASION = j % 4;
    localparam int POSITION = j / 4;

    // The schedule gives an SRAM one user at a time, so the request mux has
    // no arbitration. The checks below catch a breach.
    assign lane_read[j]   = issue[LANE] && !pending[LANE].first_rep
                         && (pending[LANE].sram == 4'(j));
    assign lane_write[j]  = stage5_valid[LANE] && (stage5[LANE].sram == 4'(j));
    assign combine_hit[j] = combine_read && (combine_occasion == 2'(OCCASION));
    assign cancel_hit[j]  = cancel_valid && (cancel_occasion == 2'(OCCASION));

    always_comb begin
      sram_ce[j]    = lane_read[j] || lane_write[j] || combine_hit[j] || cancel_hit[j];
      sram_we[j]    = lane_write[j] || (cancel_hit[j] && cancel_write);
      sram_wdata[j] = lane_write[j] ? stage5[LANE].data : cancel_wdata[POSITION];
      if (lane_read[j]) begin
        sram_addr[j] = pending[LANE].address;
      end else if (lane_write[j]) begin
        sram_addr[j] = stage5[LANE].address;
      end else if (combine_hit[j]) begin
        sram_addr[j] = combine_address;
      end else begin
        sram_addr[j] = cancel_address;
      end
    end

    sram_sp_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (sram_ce[j]),
      .we          (sram_we[j]),
      .addr        (sram_addr[j]),
      .wdata       (sram_wdata[j]),
      .rdata       (sram_rdata[j])
    );

    always_ff @(posedge clk) begin
      if (rst_n) begin
        single_user: assert ($countones({lane_read[j], lane_write[j],
                                         combine_hit[j], cancel_hit[j]}) <= 1)
          else $error("SRAM %0d: two requests in one cycle", j);
      end
    end

  end

  // Read data of the occasion that was read three cycles before
  always_ff @(posedge clk) begin
    read_occasion <= {read_occasion[1:0], combine_read ? combine_occasion : cancel_occasion};
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      access_rdata[p] = sram_rdata[4 * p + int'(read_occasion[2])];
    end
  end

  // --------------------------------------------------------------------------
  // Done beats
  // --------------------------------------------------------------------------

  always_comb begin
    done_set       = '0;
    done_set_slot  = '0;
    done_set_error = '0;
    for (int l = 0; l < LANES; l++) begin
      if (stage5_valid[l] && stage5[l].done) begin
        done_set[stage5[l].sram[1:0]]       = 1'b1;
        done_set_slot[stage5[l].sram[1:0]]  = stage5[l].slot;
        done_set_error[stage5[l].sram[1:0]] = stage5[l].error;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < OCCASIONS; o++) begin
      if (done_set[o]) begin
        done_slot_q[o]  <= done_set_slot[o];
        done_error_q[o] <= done_set_error[o] || late_error[o];
      end
    end
  end

  // Lowest pending occasion
  always_comb begin
    done_select = '0;
    done_next   = '0;
    for (int o = OCCASIONS - 1; o >= 0; o--) begin
      if (done_pending[o]) begin
        done_select    = '0;
        done_select[o] = 1'b1;
        done_next      = 2'(o);
      end
    end
  end

  // The beat on offer is held in registers until the sum bus takes it
  assign done_load = (|done_pending) && (!done_valid || done_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= '0;
      done_valid   <= 1'b0;
      done_sent    <= '0;
    end else begin
      done_pending <= (done_pending & ~(done_select & {OCCASIONS{done_load}})) | done_set;
      done_valid   <= done_load || (done_valid && !done_accept);
      for (int o = 0; o < OCCASIONS; o++) begin
        done_sent[o] <= done_valid && done_accept && (done_occasion == 2'(o));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_load) begin
      done_occasion <= done_next;
      done_slot     <= done_slot_q[done_next];
      done_error    <= done_error_q[done_next];
    end
  end

  // --------------------------------------------------------------------------
  // Ownership of an occasion's SRAMs
  // --------------------------------------------------------------------------

  // The lanes hold an occasion while any of its words is in flight
  always_comb begin
    lane_hold = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pending_valid[l]) lane_hold[pending[l].sram[1:0]] = 1'b1;
      if (stage1_valid[l])  lane_hold[stage1[l].sram[1:0]]  = 1'b1;
      if (stage2_valid[l])  lane_hold[stage2[l].sram[1:0]]  = 1'b1;
      if (stage3_valid[l])  lane_hold[stage3[l].sram[1:0]]  = 1'b1;
      if (stage4_valid[l])  lane_hold[stage4[l].sram[1:0]]  = 1'b1;
      if (stage5_valid[l])  lane_hold[stage5[l].sram[1:0]]  = 1'b1;
    end
  end

  for (genvar o = 0; o < OCCASIONS; o++) begin : g_owner
    always_ff @(posedge clk) begin
      if (rst_n) begin
        single_owner: assert ($countones({lane_hold[o],
                                          combine_active && combine_occasion == 2'(o),
                                          cancel_active && cancel_occasion == 2'(o)}) <= 1)
          else $error("occasion %0d: SRAMs used by two units at once", o);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      combine_or_cancel: assert (!(combine_active && cancel_active))
        else $error("stream and cancellation at once");
    end
  end

endmodule
