// ============================================================================
// det_search.sv
// Strongest eligible bin over one profile scan
// ============================================================================

module det_search
  import prach_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  prepare,
  input  logic [6:0]            window_count,
  input  logic [7:0]            window_length_m1,
  output logic                  ready,

  input  logic                  start,
  input  logic [32:0]           threshold,

  output logic                  read_valid,
  output logic [6:0]            read_addr,
  input  logic                  read_data_valid,
  input  logic [63:0]           read_data,

  output logic                  done,
  output logic                  found,
  output logic [7:0]            peak_bin,
  output logic [COMBINED_W-1:0] peak_value,
  output logic [5:0]            peak_window
);

  typedef enum logic [2:0] {
    IDLE,
    PRECOUNT,
    READY,
    SCAN,
    CHOOSE
  } state_t;

  // Window position of a bin, and of the next one
  typedef struct packed {
    logic [7:0] window;
    logic [7:0] offset;
  } position_t;

  function automatic position_t next_position(position_t here, logic [7:0] last_offset);
    position_t there;
    if (here.offset == last_offset) begin
      there.window = here.window + 8'd1;
      there.offset = 8'd0;
    end
    else begin
      there.window = here.window;
      there.offset = here.offset + 8'd1;
    end
    return there;
  endfunction

  state_t     state;
  logic [6:0] count_limit;
  logic [7:0] last_offset;
  logic [7:0] issue_count;
  logic [7:0] data_count;
  logic [7:0] best_count;
  position_t  precount;
  logic [63:0] detected;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      issue_count <= '0;
    end
    else if (prepare) begin
      state       <= PRECOUNT;
      issue_count <= '0;
    end
    else begin
      case (state)
        PRECOUNT: begin
          issue_count <= issue_count + 8'd1;
          if (issue_count == 8'd127)
            state <= READY;
        end
        READY: begin
          if (start) begin
            state       <= SCAN;
            issue_count <= '0;
          end
        end
        SCAN: begin
          if (!issue_count[7])
            issue_count <= issue_count + 8'd1;
          if (best_count[7])
            state <= CHOOSE;
        end
        CHOOSE: begin
          state <= READY;
        end
        default: begin
        end
      endcase
    end
  end

  assign ready      = state == READY;
  assign read_valid = state == SCAN && !issue_count[7];
  assign read_addr  = issue_count[6:0];

  // Settings of the occasion and window position of bin 128
  always_ff @(posedge clk) begin
    if (prepare) begin
      count_limit <= window_count;
      last_offset <= window_length_m1;
      precount    <= '0;
    end
    else if (state == PRECOUNT) begin
      precount <= next_position(precount, last_offset);
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility stage
  // --------------------------------------------------------------------------

  position_t             low_position;
  position_t             high_position;
  logic                  check_valid;
  logic [COMBINED_W-1:0] check_low_value;
  logic [COMBINED_W-1:0] check_high_value;
  logic                  check_low_ok;
  logic                  check_high_ok;
  logic [6:0]            check_word;
  logic [5:0]            check_low_window;
  logic [5:0]            check_high_window;
  logic                  low_open;
  logic                  high_open;

  // A bin lies in a window when k div L < W
  assign low_open  = low_position.window < {1'b0, count_limit} && !detected[low_position.window[5:0]];
  assign high_open = high_position.window < {1'b0, count_limit} && !detected[high_position.window[5:0]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= state == SCAN && read_data_valid;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      low_position  <= '0;
      high_position <= precount;
      data_count    <= '0;
    end
    else if (read_data_valid) begin
      low_position  <= next_position(low_position, last_offset);
      high_position <= next_position(high_position, last_offset);
      data_count    <= data_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    check_low_value   <= read_data[31:0];
    check_high_value  <= read_data[63:32];
    check_low_ok      <= low_open && {1'b0, read_data[31:0]} > threshold;
    check_high_ok     <= high_open && {1'b0, read_data[63:32]} > threshold;
    check_word        <= data_count[6:0];
    check_low_window  <= low_position.window[5:0];
    check_high_window <= high_position.window[5:0];
  end

  // --------------------------------------------------------------------------
  // Best of each half
  // --------------------------------------------------------------------------

  // Words arrive in order 0 to 127, so each half sees its bins in rising
  // order and a strict compare keeps the lowest bin of a tie.
  logic                  low_found;
  logic [COMBINED_W-1:0] low_value;
  logic [6:0]            low_word;
  logic [5:0]            low_window;
  logic                  high_found;
  logic [COMBINED_W-1:0] high_value;
  logic [6:0]            high_word;
  logic [5:0]            high_window;

  always_ff @(posedge clk) begin
    if (start) begin
      best_count <= '0;
      low_found  <= 1'b0;
      high_found <= 1'b0;
      low_value  <= '0;
      high_value <= '0;
    end
    else if (check_valid) begin
      best_count <= best_count + 8'd1;
      if (check_low_ok && check_low_value > low_value) begin
        low_found  <= 1'b1;
        low_value  <= check_low_value;
        low_word   <= check_word;
        low_window <= check_low_window;
      end
      if (check_high_ok && check_high_value > high_value) begin
        high_found  <= 1'b1;
        high_value  <= check_high_value;
        high_word   <= check_word;
        high_window <= check_high_window;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic take_high;

  assign take_high = high_found && (!low_found || high_value > low_value);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done     <= 1'b0;
      found    <= 1'b0;
      detected <= '0;
    end
    else begin
      done <= state == CHOOSE;
      if (prepare) begin
        detected <= '0;
      end
      else if (state == CHOOSE) begin
        found <= low_found || high_found;
        if (take_high)
          detected[high_window] <= 1'b1;
        else if (low_found)
          detected[low_window] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      if (take_high) begin
        peak_bin    <= {1'b1, high_word};
        peak_value  <= high_value;
        peak_window <= high_window;
      end
      else begin
        peak_bin    <= {1'b0, low_word};
        peak_value  <= low_value;
        peak_window <= low_window;
      end
    end
  end

endmodule
