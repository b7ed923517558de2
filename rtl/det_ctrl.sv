// ============================================================================
// det_ctrl.sv
// Done sets, occasion order and detection loop
// ============================================================================

module det_ctrl
  import prach_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [SLICES-1:0]             done_valid,
  input  logic [SLICES-1:0][1:0]        done_occasion,
  input  logic [SLICES-1:0][3:0]        done_slot,
  input  logic [SLICES-1:0]             done_error,

  input  logic [3:0]                    max_det,
  input  logic [15:0]                   timeout,
  output logic                          busy,
  output logic                          status_timeout,
  output logic                          status_mismatch,
  output logic                          status_answer,

  output logic [1:0]                    occasion,
  output logic                          occasion_start,
  input  logic                          noise_valid,
  input  logic [31:0]                   noise,
  input  logic                          search_ready,
  output logic                          search_start,
  input  logic                          search_done,
  input  logic                          search_found,
  input  logic [7:0]                    peak_bin,
  input  logic [COMBINED_W-1:0]         peak_value,
  input  logic [5:0]                    peak_window,
  output logic                          interp_start,
  input  logic                          interp_done,
  input  logic [4:0]                    fraction,
  input  logic                          update_written,

  output logic [1:0]                    answer_window,
  input  logic                          cancel_sent,
  input  logic [SLICES-1:0]             answer_empty,
  input  logic                          combiner_error,

  output logic                          cmd_valid,
  output logic [2:0]                    cmd_kind,
  output logic [1:0]                    cmd_occasion,
  output logic [7:0]                    cmd_bin,
  output logic [4:0]                    cmd_fraction,
  output logic [3:0]                    cmd_slot,
  input  logic                          cmd_ready,

  output logic                          report_valid,
  output logic [REPORT_W-1:0]           report_data,
  input  logic                          report_ready
);

  typedef logic [SLICES-1:0][3:0] slots_t;

  // Error codes of the answer time-outs (interface specification, Report)
  localparam logic [3:0] ERROR_STREAM = 4'd3;
  localparam logic [3:0] ERROR_CANCEL = 4'd4;

  // Slot that every other slot trails by 0 to 7, lowest slice first, else
  // the fallback
  function automatic logic [3:0] newest_slot(slots_t slots, logic [3:0] fallback);
    logic [3:0] newest;
    newest = fallback;
    for (int i = SLICES - 1; i >= 0; i--) begin
      logic       leads;
      logic [3:0] gap;
      leads = 1'b1;
      for (int j = 0; j < SLICES; j++) begin
        gap = slots[i] - slots[j];
        if (gap[3])
          leads = 1'b0;
      end
      if (leads)
        newest = slots[i];
    end
    return newest;
  endfunction

  // Slices whose slot no lower slice of the set has
  function automatic logic [SLICES-1:0] distinct_slots(logic [SLICES-1:0] set, slots_t slots);
    logic [SLICES-1:0] first;
    for (int i = 0; i < SLICES; i++) begin
      first[i] = set[i];
      for (int j = 0; j < i; j++) begin
        if (set[j] && slots[j] == slots[i])
          first[i] = 1'b0;
      end
    end
    return first;
  endfunction

  // --------------------------------------------------------------------------
  // Done sets
  // --------------------------------------------------------------------------

  logic [OCCASIONS-1:0][SLICES-1:0] present;
  slots_t                           slot_of [OCCASIONS];
  logic [OCCASIONS-1:0][SLICES-1:0] error_of;
  logic [OCCASIONS-1:0][3:0]        first_slot;
  logic [OCCASIONS-1:0][3:0]        last_slot;
  logic [OCCASIONS-1:0][7:0]        timer_low;
  logic [OCCASIONS-1:0][15:0]       timer_units;
  logic [OCCASIONS-1:0]             expired;

  logic [OCCASIONS-1:0][SLICES-1:0] record;
  logic [OCCASIONS-1:0][SLICES-1:0] serve_clear;
  logic [OCCASIONS-1:0][SLICES-1:0] handle_clear;
  logic [OCCASIONS-1:0]             handle_restart;
  logic [3:0]                       handle_newest;
  logic [OCCASIONS-1:0]             complete;
  logic [OCCASIONS-1:0]             agreed;
  logic [OCCASIONS-1:0]             running;
  logic [OCCASIONS-1:0][SLICES-1:0] kept;

  always_comb begin
    for (int o = 0; o < OCCASIONS; o++) begin
      for (int s = 0; s < SLICES; s++)
        record[o][s] = done_valid[s] && done_occasion[s] == 2'(o);
      kept[o]     = present[o] & ~serve_clear[o] & ~handle_clear[o];
      complete[o] = &present[o];
      agreed[o]   = slot_of[o][1] == slot_of[o][0] && slot_of[o][2] == slot_of[o][0] && slot_of[o][3] == slot_of[o][0];
      running[o]  = |present[o] && !complete[o];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end
    else begin
      for (int o = 0; o < OCCASIONS; o++)
        present[o] <= kept[o] | record[o];
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < OCCASIONS; o++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (record[o][s]) begin
          slot_of[o][s]  <= done_slot[s];
          error_of[o][s] <= done_error[s];
          last_slot[o]   <= done_slot[s];
        end
      end
      for (int s = SLICES - 1; s >= 0; s--) begin
        if (record[o][s] && kept[o] == '0)
          first_slot[o] <= done_slot[s];
      end
      // A set restarted after a mismatch holds the newest slot alone
      if (handle_restart[o])
        first_slot[o] <= handle_newest;
    end
  end

  // Time-out from the first done beat of a set, in units of 256 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_low   <= '0;
      timer_units <= '0;
      expired     <= '0;
    end
    else begin
      for (int o = 0; o < OCCASIONS; o++) begin
        if ((|record[o] && kept[o] == '0) || handle_restart[o]) begin
          timer_low[o]   <= '0;
          timer_units[o] <= '0;
        end
        else if (running[o]) begin
          timer_low[o] <= timer_low[o] + 8'd1;
          if (timer_low[o] == 8'hFF && timer_units[o] != '1)
            timer_units[o] <= timer_units[o] + 16'd1;
        end
        expired[o] <= timeout != 16'd0 && running[o] && timer_units[o] >= timeout;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Set handling: time-out and slot mismatch
  // --------------------------------------------------------------------------

  // A slice of a set sends no further done beat for the occasion until it is
  // released, so the copy taken in H_PLAN stays valid while the releases and
  // reports go out. A beat of an absent slice that lands meanwhile is kept
  // and starts a new set.

  typedef enum logic [3:0] {
    H_IDLE,
    H_PLAN,
    H_NEWEST,
    H_DECIDE,
    H_CLEAR,
    H_TIMEOUT_REPORT,
    H_NEXT,
    H_RELEASE,
    H_MISMATCH_REPORT
  } handle_state_t;

  handle_state_t     handle_state;
  logic [1:0]        handle_occasion;
  logic              handle_mismatch;
  logic [SLICES-1:0] handle_present;
  slots_t            handle_slots;
  logic [3:0]        handle_first;
  logic [3:0]        handle_last;
  logic [SLICES-1:0] handle_issue;
  logic [SLICES-1:0] handle_drop;
  logic [1:0]        handle_index;
  logic [OCCASIONS-1:0] needs_handling;
  logic [1:0]        needs_first;
  logic [SLICES-1:0] handle_release;
  logic              handle_cmd_taken;
  logic              handle_report_taken;

  always_comb begin
    for (int o = 0; o < OCCASIONS; o++)
      needs_handling[o] = (complete[o] && !agreed[o]) || (expired[o] && running[o]);
    needs_first = '0;
    for (int o = OCCASIONS - 1; o >= 0; o--) begin
      if (needs_handling[o])
        needs_first = 2'(o);
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      handle_release[s] = handle_present[s] && (!handle_mismatch || handle_slots[s] != handle_newest);
  end

  always_comb begin
    handle_clear   = '0;
    handle_restart = '0;
    if (handle_state == H_CLEAR) begin
      handle_clear[handle_occasion]   = handle_drop;
      handle_restart[handle_occasion] = handle_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handle_state    <= H_IDLE;
      status_timeout  <= 1'b0;
      status_mismatch <= 1'b0;
    end
    else begin
      status_timeout  <= handle_state == H_CLEAR && !handle_mismatch;
      status_mismatch <= handle_state == H_CLEAR && handle_mismatch;
      case (handle_state)
        H_IDLE: begin
          if (|needs_handling)
            handle_state <= H_PLAN;
        end
        H_PLAN: begin
          if (needs_handling[handle_occasion])
            handle_state <= H_NEWEST;
          else
            handle_state <= H_IDLE;
        end
        H_NEWEST: begin
          handle_state <= H_DECIDE;
        end
        H_DECIDE: begin
          handle_state <= H_CLEAR;
        end
        H_CLEAR: begin
          handle_state <= handle_mismatch ? H_NEXT : H_TIMEOUT_REPORT;
        end
        H_TIMEOUT_REPORT: begin
          if (handle_report_taken)
            handle_state <= H_NEXT;
        end
        H_NEXT: begin
          if (handle_issue == '0)
            handle_state <= H_IDLE;
          else
            handle_state <= H_RELEASE;
        end
        H_RELEASE: begin
          if (handle_cmd_taken)
            handle_state <= handle_mismatch ? H_MISMATCH_REPORT : H_NEXT;
        end
        H_MISMATCH_REPORT: begin
          if (handle_report_taken)
            handle_state <= H_NEXT;
        end
        default: begin
          handle_state <= H_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (handle_state)
      H_IDLE: begin
        handle_occasion <= needs_first;
      end
      H_PLAN: begin
        handle_mismatch <= complete[handle_occasion] && !agreed[handle_occasion];
        handle_present  <= present[handle_occasion];
        handle_slots    <= slot_of[handle_occasion];
        handle_first    <= first_slot[handle_occasion];
        handle_last     <= last_slot[handle_occasion];
      end
      // With two slots 8 apart no slot leads, and the slot of the beat that
      // completed the set is taken
      H_NEWEST: begin
        handle_newest <= newest_slot(handle_slots, handle_last);
      end
      H_DECIDE: begin
        handle_drop  <= handle_release;
        handle_issue <= distinct_slots(handle_release, handle_slots);
      end
      H_NEXT: begin
        for (int s = SLICES - 1; s >= 0; s--) begin
          if (handle_issue[s])
            handle_index <= 2'(s);
        end
      end
      default: begin
      end
    endcase
    if ((handle_state == H_RELEASE && handle_cmd_taken && !handle_mismatch) ||
        (handle_state == H_MISMATCH_REPORT && handle_report_taken))
      handle_issue[handle_index] <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Occasion service
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    M_IDLE,
    M_STREAM,
    M_NOISE,
    M_SEARCH,
    M_SEARCH_WAIT,
    M_INTERP,
    M_INTERP_WAIT,
    M_REPORT,
    M_CANCEL,
    M_UPDATES,
    M_RELEASE,
    M_END,
    M_ANSWER_ERROR
  } main_state_t;

  main_state_t          main_state;
  logic [1:0]           last_served;
  logic [3:0]           slot;
  logic                 ingress_error;
  logic [3:0]           detections;
  logic [3:0]           detection_limit;
  logic [4:0]           updates;
  logic [OCCASIONS-1:0] servable;
  logic                 select_found;
  logic [1:0]           select;
  logic                 main_cmd_taken;
  logic                 main_report_taken;
  logic [7:0]           answer_low;
  logic [15:0]          answer_units;
  logic                 answer_expired;
  logic                 answer_abandon;
  logic                 answer_failed;
  logic                 answer_cancel;
  logic [SLICES-1:0]    answer_short;
  logic                 combiner_flag;

  // Complete and agreed sets, registered. Such a set changes only when it
  // is served, and service then keeps the selection idle for far longer
  // than a cycle, so the stale copy is safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      servable <= '0;
    end
    else begin
      for (int o = 0; o < OCCASIONS; o++)
        servable[o] <= complete[o] && agreed[o] && !serve_clear[o][0] &&
                       !(handle_state != H_IDLE && handle_occasion == 2'(o));
    end
  end

  // Served in cyclic order after the last one
  always_comb begin
    select_found = 1'b0;
    select       = '0;
    for (int i = OCCASIONS; i >= 1; i--) begin
      if (servable[2'(last_served + 2'(i))]) begin
        select_found = 1'b1;
        select       = last_served + 2'(i);
      end
    end
  end

  always_comb begin
    serve_clear = '0;
    if (main_state == M_IDLE && select_found)
      serve_clear[select] = '1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_state     <= M_IDLE;
      last_served    <= 2'd3;
      occasion_start <= 1'b0;
    end
    else begin
      occasion_start <= main_state == M_IDLE && select_found;
      case (main_state)
        M_IDLE: begin
          if (select_found)
            main_state <= M_STREAM;
        end
        M_STREAM: begin
          if (main_cmd_taken)
            main_state <= M_NOISE;
        end
        M_NOISE: begin
          if (noise_valid && search_ready)
            main_state <= M_SEARCH;
          else if (answer_abandon)
            main_state <= M_ANSWER_ERROR;
        end
        M_SEARCH: begin
          main_state <= M_SEARCH_WAIT;
        end
        M_SEARCH_WAIT: begin
          if (search_done)
            main_state <= search_found ? M_INTERP : M_RELEASE;
        end
        M_INTERP: begin
          main_state <= M_INTERP_WAIT;
        end
        M_INTERP_WAIT: begin
          if (interp_done)
            main_state <= M_REPORT;
        end
        M_REPORT: begin
          if (main_report_taken)
            main_state <= M_CANCEL;
        end
        M_CANCEL: begin
          if (main_cmd_taken)
            main_state <= M_UPDATES;
        end
        M_UPDATES: begin
          if (update_written && updates == 5'(KERNEL_TAPS - 1))
            main_state <= detections + 4'd1 >= detection_limit ? M_RELEASE : M_SEARCH;
          else if (answer_abandon)
            main_state <= M_ANSWER_ERROR;
        end
        M_ANSWER_ERROR: begin
          if (main_report_taken)
            main_state <= M_RELEASE;
        end
        M_RELEASE: begin
          if (main_cmd_taken)
            main_state <= M_END;
        end
        M_END: begin
          if (main_report_taken) begin
            main_state  <= M_IDLE;
            last_served <= occasion;
          end
        end
        default: begin
          main_state <= M_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (main_state == M_IDLE && select_found) begin
      occasion        <= select;
      slot            <= slot_of[select][0];
      ingress_error   <= |error_of[select];
      detections      <= '0;
      detection_limit <= max_det;
    end
    if (main_state == M_CANCEL)
      updates <= '0;
    else if (main_state == M_UPDATES && update_written)
      updates <= updates + 5'd1;
    // The detection whose cancellation timed out has been reported, and
    // counts in the end report
    if (main_state == M_UPDATES && ((update_written && updates == 5'(KERNEL_TAPS - 1)) || answer_abandon))
      detections <= detections + 4'd1;
  end

  // --------------------------------------------------------------------------
  // Answer time-out and error flags
  // --------------------------------------------------------------------------

  // The combiner takes profile beats while the occasion waits for its
  // STREAM answer (M_NOISE) and updated sums while it waits for a CANCEL
  // answer (M_UPDATES). A wait that TIMEOUT x 256 cycles after the command
  // has not ended abandons the occasion: error report, RELEASE and end
  // report. A CANCEL leaves the command register a few cycles after its
  // request, behind the burst's kernel reads, so its wait restarts there.
  assign answer_window = main_state == M_NOISE   ? SUM_PROFILE :
                         main_state == M_UPDATES ? SUM_UPDATED : SUM_IDLE;

  // An answer that completes in the cycle of the time-out is taken
  assign answer_abandon = answer_expired &&
                          ((main_state == M_NOISE && !noise_valid) ||
                           (main_state == M_UPDATES && !(update_written && updates == 5'(KERNEL_TAPS - 1))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_low     <= '0;
      answer_units   <= '0;
      answer_expired <= 1'b0;
    end
    else begin
      if (main_cmd_taken || cancel_sent) begin
        answer_low   <= '0;
        answer_units <= '0;
      end
      else if (answer_window != SUM_IDLE) begin
        answer_low <= answer_low + 8'd1;
        if (answer_low == 8'hFF && answer_units != '1)
          answer_units <= answer_units + 16'd1;
      end
      answer_expired <= timeout != 16'd0 && answer_window != SUM_IDLE && answer_units >= timeout;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_failed <= 1'b0;
      combiner_flag <= 1'b0;
      status_answer <= 1'b0;
    end
    else begin
      status_answer <= 1'b0;
      if (main_state == M_IDLE && select_found) begin
        answer_failed <= 1'b0;
        combiner_flag <= 1'b0;
      end
      else begin
        if (answer_abandon) begin
          answer_failed <= 1'b1;
          status_answer <= 1'b1;
        end
        if (combiner_error && main_state != M_IDLE)
          combiner_flag <= 1'b1;
      end
    end
  end

  // Which answer timed out, and the slices of which no beat was waiting in
  // the combiner at that time
  always_ff @(posedge clk) begin
    if (answer_abandon) begin
      answer_cancel <= main_state == M_UPDATES;
      answer_short  <= answer_empty;
    end
  end

  assign busy         = main_state != M_IDLE;
  assign search_start = main_state == M_SEARCH;
  assign interp_start = main_state == M_INTERP;

  // --------------------------------------------------------------------------
  // Command and report requests
  // --------------------------------------------------------------------------

  logic main_cmd;
  logic handle_cmd;
  logic main_report;
  logic handle_report;

  assign main_cmd      = main_state inside {M_STREAM, M_CANCEL, M_RELEASE};
  assign handle_cmd    = handle_state == H_RELEASE;
  assign main_report   = main_state inside {M_REPORT, M_END, M_ANSWER_ERROR};
  assign handle_report = handle_state inside {H_TIMEOUT_REPORT, H_MISMATCH_REPORT};

  assign main_cmd_taken      = main_cmd && cmd_ready;
  assign handle_cmd_taken    = handle_cmd && cmd_ready && !main_cmd;
  assign main_report_taken   = main_report && report_ready;
  assign handle_report_taken = handle_report && report_ready && !main_report;

  always_comb begin
    cmd_valid    = main_cmd || handle_cmd;
    cmd_kind     = CMD_RELEASE;
    cmd_occasion = occasion;
    cmd_bin      = peak_bin;
    cmd_fraction = fraction;
    cmd_slot     = slot;
    if (main_cmd) begin
      if (main_state == M_STREAM)
        cmd_kind = CMD_STREAM;
      else if (main_state == M_CANCEL)
        cmd_kind = CMD_CANCEL;
    end
    else begin
      cmd_occasion = handle_occasion;
      cmd_slot     = handle_slots[handle_index];
    end
  end

  logic [3:0] error_slot;
  logic [3:0] error_code;

  assign error_slot = handle_state == H_TIMEOUT_REPORT ? handle_first : handle_slots[handle_index];
  assign error_code = handle_state == H_TIMEOUT_REPORT ? ERROR_TIMEOUT : ERROR_SLOT;

  always_comb begin
    report_valid = main_report || handle_report;
    if (main_state == M_REPORT)
      report_data = {occasion, slot, REPORT_DETECTION, peak_window, peak_bin, fraction, peak_value[31:11]};
    else if (main_state == M_END)
      report_data = {occasion, slot, REPORT_END, 2'b00, detections, 8'd0, 2'd0, combiner_flag, answer_failed,
                     ingress_error, answer_failed && !answer_cancel ? 21'd0 : noise[31:11]};
    else if (main_state == M_ANSWER_ERROR)
      report_data = {occasion, slot, REPORT_ERROR, 2'b00, answer_cancel ? ERROR_CANCEL : ERROR_STREAM,
                     answer_short, 30'd0};
    else
      report_data = {handle_occasion, error_slot, REPORT_ERROR, 2'b00, error_code, 34'd0};
  end

endmodule
