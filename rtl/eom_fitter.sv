// Tail fitter

module eom_fitter
  import eom_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  // bank hand-over from dwell control
  input  logic         start,
  input  logic         start_bank,
  input  logic [4:0]   start_phase,
  input  logic [7:0]   start_lanes,
  input  logic [47:0]  start_flags,
  input  logic [63:0]  ber_target,
  output logic         done,
  // histogram access
  output logic         hist_req,
  output logic         hist_write,
  output logic [2:0]   hist_lane,
  output logic [7:0]   hist_row,
  input  logic         hist_grant,
  input  logic         hist_rvalid,
  input  logic [127:0] hist_rdata,
  // result table write
  output logic         result_req,
  output logic [7:0]   result_row,
  output logic [255:0] result_data,
  input  logic         result_grant
);

  localparam int MIN_TAIL = 16;
  localparam int MAC_WIDTH = 37;

  // Tabulate the threshold below each bin's first code, in quarter codes
  typedef logic [9:0] boundary_t [64];

  function automatic boundary_t boundary_table();
    boundary_t voltage;
    for (int b = 0; b < 64; b++) begin
      voltage[b] = (b < N_BINS) ? 10'(4 * ((256 * b + N_BINS - 1) / N_BINS) - 2) : 10'd0;
    end
    return voltage;
  endfunction

  localparam boundary_t BOUNDARY = boundary_table();

  typedef enum logic [4:0] {
    S_IDLE,
    S_LANE,
    S_STREAM_START,
    S_STREAM,
    S_LOG_INPUT,
    S_LOG_WAIT,
    S_LOG_TABLE,
    S_LOG_RESULT,
    S_SCAN_START,
    S_SCAN_CLEAR,
    S_SCAN,
    S_SOLVE,
    S_SCALE_XX,
    S_SCALE_XQ,
    S_DENOMINATOR,
    S_NUMERATOR,
    S_SLOPE_WAIT,
    S_SLOPE_START,
    S_SLOPE_DIVIDE,
    S_SLOPE,
    S_OFFSET_Q,
    S_OFFSET_X,
    S_INTERCEPT_WAIT,
    S_INTERCEPT_START,
    S_INTERCEPT_DIVIDE,
    S_INTERCEPT,
    S_STORE,
    S_FUSE,
    S_FUSE_WAIT,
    S_WRITE,
    S_DONE
  } state_t;

  typedef enum logic [1:0] {
    M_IDLE,
    M_READ,
    M_WAIT,
    M_CLEAR
  } memory_t;

  state_t      state;
  memory_t     memory;
  logic        idle;

  // hand-over copies
  logic [4:0]  phase;
  logic [7:0]  lanes;
  logic [47:0] flags;
  logic [63:0] targets;

  // loop positions
  logic [2:0]  lane;
  logic [1:0]  level;
  logic [1:0]  previous;
  logic        upper_tail;
  logic        lane_pass;
  logic        fuse_upper;
  logic        fit_fail;
  logic [239:0] contour_fields;

  // totals
  logic [7:0]  stream_row;
  logic [7:0]  requests_left;
  logic [7:0]  responses_left;
  logic        row_loaded;
  logic        pairs_loaded;
  logic        pair_summed;
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [31:0] pair_sum;
  logic [31:0] stream_total;
  logic [31:0] pattern_total;
  logic [12:0] lane_log;
  logic [12:0] pattern_log;
  logic [7:0]  pattern_base;

  // scan
  logic [127:0] row_buffer;
  logic [7:0]  scan_row;
  logic [7:0]  rows_left;
  logic [2:0]  remaining;
  logic        step;
  logic        step_hold;
  logic [5:0]  bin;
  logic [31:0] tail;
  logic        clear_pass;
  logic        token1;
  logic [5:0]  bin1;
  logic [31:0] tail1;
  logic        token2;
  logic [5:0]  bin2;
  logic [31:0] tail2;
  logic        tail_ok2;
  logic        point3;
  logic [9:0]  voltage3;
  logic [31:0] log_value;
  logic        point4;
  logic [9:0]  voltage4;
  logic        point5;
  logic [9:0]  voltage5;
  logic        point6;
  logic [9:0]  voltage6;
  logic [8:0]  level6;
  logic        point7;
  logic [9:0]  voltage7;
  logic [12:0] q7;
  logic [12:0] log_result;
  logic [12:0] qinv_value;
  logic        pipeline_busy;

  // least-squares sums and solve
  logic [5:0]  points;
  logic [15:0] sum_x;
  logic [16:0] sum_x_negated;
  logic [18:0] sum_q;
  logic [19:0] sum_q_negated;
  logic        sign;
  logic [17:0] slope;
  logic [17:0] slope_negated;
  logic [28:0] intercept;
  logic        line_ok;

  // shared units
  logic        mac_valid;
  logic        mac_clear;
  logic        mac_index;
  logic [3:0]  mac_tag;
  logic [29:0] mac_a;
  logic [15:0] mac_b;
  logic        fitter_mac_valid;
  logic        fitter_mac_clear;
  logic        fitter_mac_index;
  logic [29:0] fitter_mac_a;
  logic [15:0] fitter_mac_b;
  logic        request_valid;
  logic        request_clear;
  logic        request_index;
  logic [29:0] request_a;
  logic [15:0] request_b;
  logic [MAC_WIDTH-1:0] acc0;
  logic [MAC_WIDTH-1:0] acc1;
  logic        mac_out_valid;
  logic [3:0]  mac_out_tag;
  logic        mac_busy;
  logic        divide_request;
  logic        divide_start;
  logic        divide_scaled;
  logic [34:0] divide_operand;
  logic [34:0] divide_magnitude;
  logic [42:0] divide_numerator;
  logic [31:0] divide_divisor;
  logic        divide_done;
  logic [27:0] quotient;
  logic        fuse_start;
  logic        fuse_done;
  logic [39:0] fuse_contours;
  logic        fuse_mac_valid;
  logic [29:0] fuse_mac_a;
  logic [15:0] fuse_mac_b;
  logic [3:0]  fuse_mac_tag;
  logic        line_write;
  logic        weight_write;
  logic [1:0]  eye;
  logic [5:0]  lane_flags;

  // Sequence the lanes and passes

  assign pattern_base = 8'({previous, level} * ROWS_PER_PATTERN);
  assign clear_pass = upper_tail || (level == 2'd3);
  assign eye = fuse_upper ? level - 1'b1 : level;
  assign lane_flags = flags[6*lane +: 6];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      idle <= 1'b1;
      done <= 1'b0;
      fuse_start <= 1'b0;
    end else begin
      done <= 1'b0;
      fuse_start <= 1'b0;
      idle <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_LANE;
          end else begin
            idle <= 1'b1;
          end
        end
        S_LANE: begin
          if (lanes[lane]) begin
            state <= S_STREAM_START;
          end else if (lane == 3'd7) begin
            state <= S_DONE;
          end
        end
        S_STREAM_START: begin
          state <= S_STREAM;
        end
        S_STREAM: begin
          if (responses_left == '0 && !row_loaded && !pairs_loaded && !pair_summed) begin
            state <= S_LOG_INPUT;
          end
        end
        S_LOG_INPUT: begin
          state <= S_LOG_WAIT;
        end
        S_LOG_WAIT: begin
          state <= S_LOG_TABLE;
        end
        S_LOG_TABLE: begin
          state <= S_LOG_RESULT;
        end
        S_LOG_RESULT: begin
          if (lane_pass) begin
            state <= S_STREAM_START;
          end else begin
            state <= S_SCAN_START;
          end
        end
        S_SCAN_START: begin
          state <= S_SCAN_CLEAR;
        end
        S_SCAN_CLEAR: begin
          state <= S_SCAN;
        end
        S_SCAN: begin
          if (bin == 6'(N_BINS) && memory == M_IDLE && rows_left == '0 && !pipeline_busy && !mac_busy) begin
            state <= S_SOLVE;
          end
        end
        S_SOLVE: begin
          state <= (points < 6'd2) ? S_STORE : S_SCALE_XX;
        end
        S_SCALE_XX: begin
          state <= S_SCALE_XQ;
        end
        S_SCALE_XQ: begin
          state <= S_DENOMINATOR;
        end
        S_DENOMINATOR: begin
          state <= S_NUMERATOR;
        end
        S_NUMERATOR: begin
          state <= S_SLOPE_WAIT;
        end
        S_SLOPE_WAIT: begin
          if (!mac_busy) begin
            state <= S_SLOPE_START;
          end
        end
        S_SLOPE_START: begin
          state <= S_SLOPE_DIVIDE;
        end
        S_SLOPE_DIVIDE: begin
          if (divide_done) begin
            state <= S_SLOPE;
          end
        end
        S_SLOPE: begin
          state <= line_ok ? S_OFFSET_Q : S_STORE;
        end
        S_OFFSET_Q: begin
          state <= S_OFFSET_X;
        end
        S_OFFSET_X: begin
          state <= S_INTERCEPT_WAIT;
        end
        S_INTERCEPT_WAIT: begin
          if (!mac_busy) begin
            state <= S_INTERCEPT_START;
          end
        end
        S_INTERCEPT_START: begin
          state <= S_INTERCEPT_DIVIDE;
        end
        S_INTERCEPT_DIVIDE: begin
          if (divide_done) begin
            state <= S_INTERCEPT;
          end
        end
        S_INTERCEPT: begin
          state <= S_STORE;
        end
        S_STORE: begin
          if (!upper_tail && level != 2'd3) begin
            state <= S_SCAN_START;
          end else if (previous != 2'd3) begin
            state <= S_STREAM_START;
          end else begin
            state <= S_FUSE;
            fuse_start <= 1'b1;
          end
        end
        S_FUSE: begin
          state <= S_FUSE_WAIT;
        end
        S_FUSE_WAIT: begin
          if (fuse_done) begin
            if (fuse_upper && level != 2'd3) begin
              state <= S_FUSE;
              fuse_start <= 1'b1;
            end else if (level == 2'd3) begin
              state <= S_WRITE;
            end else begin
              state <= S_STREAM_START;
            end
          end
        end
        S_WRITE: begin
          if (result_grant) begin
            state <= (lane == 3'd7) ? S_DONE : S_LANE;
          end
        end
        S_DONE: begin
          done <= 1'b1;
          state <= S_IDLE;
          idle <= 1'b1;
        end
        default: begin
          state <= S_IDLE;
          idle <= 1'b1;
        end
      endcase
    end
  end

  // Copy the hand-over in every idle cycle; the last copy is that of the start cycle
  always_ff @(posedge clk) begin
    if (idle) begin
      phase <= start_phase;
      lanes <= start_lanes;
      flags <= start_flags;
      targets <= ber_target;
    end
  end

  // Track the loop positions
  always_ff @(posedge clk) begin
    case (state)
      S_IDLE: begin
        lane <= '0;
      end
      S_LANE: begin
        lane_pass <= 1'b1;
        level <= '0;
        previous <= '0;
        fit_fail <= 1'b0;
        if (!lanes[lane]) begin
          lane <= lane + 1'b1;
        end
      end
      S_LOG_RESULT: begin
        lane_pass <= 1'b0;
        upper_tail <= (level == 2'd0);
      end
      S_STORE: begin
        if (!line_ok && pattern_total != '0) begin
          fit_fail <= 1'b1;
        end
        if (!upper_tail && level != 2'd3) begin
          upper_tail <= 1'b1;
        end else begin
          previous <= previous + 1'b1;
          fuse_upper <= (previous == 2'd3) && (level != 2'd0);
        end
      end
      S_FUSE_WAIT: begin
        if (fuse_done) begin
          if (fuse_upper && level != 2'd3) begin
            fuse_upper <= 1'b0;
          end else if (level != 2'd3) begin
            level <= level + 1'b1;
          end
        end
      end
      S_WRITE: begin
        if (result_grant) begin
          lane <= lane + 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Stream the totals

  always_ff @(posedge clk) begin
    if (rst) begin
      requests_left <= '0;
      responses_left <= '0;
      row_loaded <= 1'b0;
      pairs_loaded <= 1'b0;
    end else begin
      if (state == S_STREAM_START) begin
        requests_left <= lane_pass ? 8'(ROWS) : 8'(ROWS_PER_PATTERN);
        responses_left <= lane_pass ? 8'(ROWS) : 8'(ROWS_PER_PATTERN);
      end else begin
        if (state == S_STREAM && requests_left != '0 && hist_grant) begin
          requests_left <= requests_left - 1'b1;
        end
        if (state == S_STREAM && hist_rvalid) begin
          responses_left <= responses_left - 1'b1;
        end
      end
      row_loaded <= (state == S_STREAM) && hist_rvalid;
      pairs_loaded <= row_loaded;
      pair_summed <= pairs_loaded;
    end
  end

  // Add a row in three steps: pairs, row, total
  always_ff @(posedge clk) begin
    if (state == S_STREAM_START) begin
      stream_total <= '0;
    end else if (pair_summed) begin
      stream_total <= stream_total + pair_sum;
    end
    pair_low <= row_buffer[31:0] + row_buffer[63:32];
    pair_high <= row_buffer[95:64] + row_buffer[127:96];
    pair_sum <= pair_low + pair_high;
  end

  always_ff @(posedge clk) begin
    if (state == S_STREAM_START) begin
      stream_row <= lane_pass ? 8'd0 : pattern_base;
    end else if (state == S_STREAM && requests_left != '0 && hist_grant) begin
      stream_row <= stream_row + 1'b1;
    end
  end

  // Take the totals' logarithms
  always_ff @(posedge clk) begin
    if (state == S_LOG_RESULT) begin
      if (lane_pass) begin
        lane_log <= log_result;
      end else begin
        pattern_log <= log_result;
        pattern_total <= stream_total;
      end
    end
  end

  assign weight_write = (state == S_SCAN_START);

  // Scan one row at a time

  always_ff @(posedge clk) begin
    if (rst) begin
      memory <= M_IDLE;
    end else begin
      case (memory)
        M_IDLE: begin
          if (state == S_SCAN && rows_left != '0 && (remaining == '0 || (remaining == 3'd1 && step))) begin
            memory <= M_READ;
          end
        end
        M_READ: begin
          if (hist_grant) begin
            memory <= M_WAIT;
          end
        end
        M_WAIT: begin
          if (hist_rvalid) begin
            memory <= clear_pass ? M_CLEAR : M_IDLE;
          end
        end
        M_CLEAR: begin
          if (hist_grant) begin
            memory <= M_IDLE;
          end
        end
        default: begin
          memory <= M_IDLE;
        end
      endcase
    end
  end

  assign step = (state == S_SCAN) && (remaining != '0) && !step_hold;

  always_ff @(posedge clk) begin
    if (state == S_SCAN_START) begin
      scan_row <= pattern_base;
      rows_left <= 8'(ROWS_PER_PATTERN);
      remaining <= '0;
      step_hold <= 1'b0;
      bin <= '0;
      tail <= upper_tail ? pattern_total : 32'd0;
    end else begin
      step_hold <= step;
      if (memory == M_WAIT && hist_rvalid) begin
        remaining <= 3'd4;
        rows_left <= rows_left - 1'b1;
        if (!clear_pass) begin
          scan_row <= scan_row + 1'b1;
        end
      end else if (step) begin
        remaining <= remaining - 1'b1;
      end
      if (memory == M_CLEAR && hist_grant) begin
        scan_row <= scan_row + 1'b1;
      end
      // Keep the tail of the next boundary running, modulo 2^32
      if (step && upper_tail) begin
        tail <= tail - row_buffer[31:0];
      end
      if (step && !upper_tail) begin
        tail <= tail + row_buffer[31:0];
      end
      if (step) begin
        bin <= bin + 1'b1;
      end
    end
  end

  // Load or shift the row buffer
  always_ff @(posedge clk) begin
    if (hist_rvalid) begin
      row_buffer <= hist_rdata;
    end else if (step) begin
      row_buffer <= {32'd0, row_buffer[127:32]};
    end
  end

  assign hist_req = (state == S_STREAM && requests_left != '0) || memory == M_READ || memory == M_CLEAR;
  assign hist_write = (memory == M_CLEAR);
  assign hist_lane = lane;
  assign hist_row = (state == S_STREAM) ? stream_row : scan_row;

  // Select points and convert them to Q
  always_ff @(posedge clk) begin
    if (rst) begin
      token1 <= 1'b0;
      token2 <= 1'b0;
      point3 <= 1'b0;
      point4 <= 1'b0;
      point5 <= 1'b0;
      point6 <= 1'b0;
      point7 <= 1'b0;
    end else begin
      token1 <= step;
      token2 <= token1 && (bin1 != '0);
      point3 <= token2 && tail_ok2;
      point4 <= point3;
      point5 <= point4;
      point6 <= point5;
      point7 <= point6;
    end
  end

  always_ff @(posedge clk) begin
    bin1 <= bin;
    tail1 <= tail;
    bin2 <= bin1;
    tail2 <= tail1;
    tail_ok2 <= (tail1 >= 32'(MIN_TAIL)) && ({tail1, 1'b0} <= {1'b0, pattern_total});
    voltage3 <= BOUNDARY[bin2];
    log_value <= (state == S_SCAN) ? tail2 : stream_total;
    voltage4 <= voltage3;
    voltage5 <= voltage4;
    voltage6 <= voltage5;
    level6 <= 9'((pattern_log - log_result) >> 4);
    voltage7 <= voltage6;
    q7 <= qinv_value;
  end

  eom_log2 u_log2 (
    .clk    (clk),
    .value  (log_value),
    .result (log_result)
  );

  // Index by L >> 4, at least 16 since a tail is at most half its pattern
  eom_qtable_inverse u_qinv (
    .index (level6),
    .value (qinv_value)
  );

  assign pipeline_busy = token1 || token2 || point3 || point4 || point5 || point6 || point7;

  // Sum the points
  always_ff @(posedge clk) begin
    if (state == S_SCAN_START) begin
      points <= '0;
      sum_x <= '0;
      sum_x_negated <= '0;
      sum_q <= '0;
      sum_q_negated <= '0;
    end else if (point7) begin
      points <= points + 1'b1;
      sum_x <= sum_x + 16'(voltage7);
      sum_x_negated <= sum_x_negated - 17'(voltage7);
      sum_q <= sum_q + 19'(q7);
      sum_q_negated <= sum_q_negated - 20'(q7);
    end
  end

  // Solve the line

  always_comb begin
    fitter_mac_valid = 1'b0;
    fitter_mac_clear = 1'b0;
    fitter_mac_index = 1'b0;
    fitter_mac_a = '0;
    fitter_mac_b = '0;
    if (point7) begin
      fitter_mac_valid = 1'b1;
      fitter_mac_index = 1'b1;
      fitter_mac_a = 30'(q7);
      fitter_mac_b = 16'(voltage7);
    end else if (point6) begin
      fitter_mac_valid = 1'b1;
      fitter_mac_a = 30'(voltage6);
      fitter_mac_b = 16'(voltage6);
    end
    case (state)
      S_SCAN_START: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_clear = 1'b1;
      end
      S_SCAN_CLEAR: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_clear = 1'b1;
        fitter_mac_index = 1'b1;
      end
      S_SCALE_XX: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_clear = 1'b1;
        fitter_mac_a = acc0[29:0];
        fitter_mac_b = 16'(points);
      end
      S_SCALE_XQ: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_clear = 1'b1;
        fitter_mac_index = 1'b1;
        fitter_mac_a = acc1[29:0];
        fitter_mac_b = 16'(points);
      end
      S_DENOMINATOR: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_a = 30'(signed'(sum_x_negated));
        fitter_mac_b = sum_x;
      end
      S_NUMERATOR: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_index = 1'b1;
        fitter_mac_a = 30'(signed'(sum_q_negated));
        fitter_mac_b = sum_x;
      end
      S_OFFSET_Q: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_clear = 1'b1;
        fitter_mac_a = 30'({sum_q, 8'd0});
        fitter_mac_b = 16'd1;
      end
      S_OFFSET_X: begin
        fitter_mac_valid = 1'b1;
        fitter_mac_a = 30'(signed'(slope_negated));
        fitter_mac_b = sum_x;
      end
      default: begin
      end
    endcase
  end

  // register the request; an idle requester holds zeros, so the two requests merge by OR
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= fitter_mac_valid;
    end
    request_clear <= fitter_mac_clear;
    request_index <= fitter_mac_index;
    request_a <= fitter_mac_a;
    request_b <= fitter_mac_b;
  end

  assign mac_valid = request_valid || fuse_mac_valid;
  assign mac_clear = request_clear || fuse_mac_valid;
  assign mac_index = request_index;
  assign mac_tag = fuse_mac_tag;
  assign mac_a = request_a | fuse_mac_a;
  assign mac_b = request_b | fuse_mac_b;

  eom_mac #(
    .A_WIDTH (30),
    .B_WIDTH (16),
    .WIDTH   (MAC_WIDTH),
    .TAG_W   (4)
  ) u_mac (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (mac_valid),
    .in_clear  (mac_clear),
    .in_index  (mac_index),
    .in_tag    (mac_tag),
    .in_a      (mac_a),
    .in_b      (mac_b),
    .acc0      (acc0),
    .acc1      (acc1),
    .out_valid (mac_out_valid),
    .out_tag   (mac_out_tag),
    .busy      (mac_busy)
  );

  // Copy the operands, then take the magnitude a cycle later
  always_ff @(posedge clk) begin
    if (state == S_SLOPE_WAIT) begin
      sign <= acc1[MAC_WIDTH-1];
      divide_operand <= acc1[34:0];
      divide_scaled <= 1'b1;
      divide_divisor <= acc0[31:0];
    end
    if (state == S_INTERCEPT_WAIT) begin
      sign <= acc0[MAC_WIDTH-1];
      divide_operand <= acc0[34:0];
      divide_scaled <= 1'b0;
      divide_divisor <= 32'(points);
    end
  end

  assign divide_magnitude = sign ? -divide_operand : divide_operand;

  always_ff @(posedge clk) begin
    divide_numerator <= divide_scaled ? {divide_magnitude, 8'd0} : 43'(divide_magnitude);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_request <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      divide_request <= (state == S_SLOPE_WAIT || state == S_INTERCEPT_WAIT) && !mac_busy;
      divide_start <= divide_request;
    end
  end

  eom_divider #(
    .NUMERATOR_W (43),
    .DIVISOR_W   (32),
    .QUOTIENT_W  (28)
  ) u_divider (
    .clk       (clk),
    .rst       (rst),
    .start     (divide_start),
    .numerator (divide_numerator),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (quotient)
  );

  // Check the slope's sign
  always_ff @(posedge clk) begin
    if (state == S_SOLVE) begin
      line_ok <= (points >= 6'd2);
    end
    if (state == S_SLOPE) begin
      line_ok <= (quotient != '0) && (sign != upper_tail);
      slope <= sign ? -18'(quotient) : 18'(quotient);
      slope_negated <= sign ? 18'(quotient) : -18'(quotient);
    end
    if (state == S_INTERCEPT) begin
      intercept <= sign ? -29'(quotient) : 29'(quotient);
    end
  end

  assign line_write = (state == S_STORE);

  // Fuse the contours; fuse_start is high exactly in S_FUSE
  eom_fusion u_fusion (
    .clk            (clk),
    .rst            (rst),
    .line_write     (line_write),
    .line_slot      ({upper_tail, previous}),
    .line_use       (line_ok && pattern_total != '0),
    .line_slope     (slope),
    .line_intercept (intercept),
    .weight_write   (weight_write),
    .weight_slot    (previous),
    .weight_value   ({1'b0, pattern_log} - {1'b0, lane_log}),
    .targets        (targets),
    .start          (fuse_start),
    .upper_edge     (fuse_upper),
    .done           (fuse_done),
    .contours       (fuse_contours),
    .mac_valid      (fuse_mac_valid),
    .mac_a          (fuse_mac_a),
    .mac_b          (fuse_mac_b),
    .mac_tag        (fuse_mac_tag),
    .mac_out_valid  (mac_out_valid),
    .mac_out_tag    (mac_out_tag),
    .mac_result     (acc0[30:0])
  );

  // Place the contours; field 2*(4*eye+k)+upper takes contour k
  // Keep every field offset constant: Yosys writes a variable offset as a
  // part-select with a negative base, which Verilator reads as zero.
  always_ff @(posedge clk) begin
    for (int field = 0; field < 24; field++) begin
      if (state == S_FUSE_WAIT && fuse_done && eye == 2'(field / 8) && fuse_upper == 1'(field % 2)) begin
        contour_fields[10*field +: 10] <= fuse_contours[10*((field / 2) % 4) +: 10];
      end
    end
  end

  // Write the result row
  assign result_req = (state == S_WRITE);
  assign result_row = {phase, lane};
  assign result_data = {8'd0, fit_fail, lane_flags, lane_flags == '0, contour_fields};

  // Check the invariants
  always_comb begin
    if (!rst && state == S_SLOPE) begin
      assert (quotient < 28'h20000);
    end
    if (!rst && hist_rvalid) begin
      assert (state == S_STREAM || memory == M_WAIT);
    end
    if (!rst) begin
      assert (fuse_start == (state == S_FUSE));
      assert (idle == (state == S_IDLE));
    end
    if (!rst && point6 && point7) begin
      assert (0);
    end
  end

endmodule
