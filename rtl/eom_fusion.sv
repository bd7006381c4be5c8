// Contour fusion by bisection

module eom_fusion (
  input  logic         clk,
  input  logic         rst,
  // fitted lines of the current level, slot = {upper tail, previous level}
  input  logic         line_write,
  input  logic [2:0]   line_slot,
  input  logic         line_use,
  input  logic [17:0]  line_slope,
  input  logic [28:0]  line_intercept,
  input  logic         weight_write,
  input  logic [1:0]   weight_slot,
  input  logic [13:0]  weight_value,
  input  logic [63:0]  targets,
  // one edge at all four targets
  input  logic         start,
  input  logic         upper_edge,
  output logic         done,
  output logic [39:0]  contours,
  // shared multiply-accumulate
  output logic         mac_valid,
  output logic [29:0]  mac_a,
  output logic [15:0]  mac_b,
  output logic [3:0]   mac_tag,
  input  logic         mac_out_valid,
  input  logic [3:0]   mac_out_tag,
  input  logic [30:0]  mac_result
);

  localparam int TAIL_SIZE = 320;
  localparam logic [19:0] TERM_ONE = 20'h10000;
  localparam logic [17:0] TERM_SATURATED = 18'h20000;
  localparam int STAGES = 7;

  logic [17:0] slope [8];
  logic [28:0] intercept [8];
  logic [7:0]  use_line;
  logic [13:0] weight [4];

  logic        active;
  logic        edge_upper;
  logic        issuing;
  logic [3:0]  round;
  logic [1:0]  issue_target;
  logic [1:0]  issue_line;
  logic [3:0]  pending;
  logic [9:0]  result [4];
  logic [9:0]  trial [4];
  logic [9:0]  bit_mask;
  logic [9:0]  next_trial;
  logic        issue;
  logic [2:0]  issue_slot;

  logic        stage_valid [STAGES];
  logic [1:0]  stage_target [STAGES];
  logic [1:0]  stage_line [STAGES];
  logic [30:0] product;
  logic [28:0] held_intercept;
  logic [30:0] q_scaled;
  logic [8:0]  tail_index;
  logic        zero_term;
  logic [14:0] tail_value;
  logic [14:0] held_tail;
  logic        held_zero [2];
  logic [17:0] exponent;
  logic [16:0] exp_value;
  logic [16:0] held_exp;
  logic [16:0] shift_select;
  logic        term_saturated;
  logic [16:0] shifted;
  logic [17:0] term;
  logic [19:0] running;
  logic [19:0] total;
  logic [2:0]  result_slot;
  logic [17:0] q_high;
  logic [15:0] target_code;
  logic [13:0] line_weight;
  logic [17:0] bias;

  // Store the lines
  always_ff @(posedge clk) begin
    if (line_write) begin
      slope[line_slot] <= line_slope;
      intercept[line_slot] <= line_intercept;
    end
    if (weight_write) begin
      weight[weight_slot] <= weight_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      use_line <= '0;
    end else if (line_write) begin
      use_line[line_slot] <= line_use;
    end
  end

  // Form the trial: clear the bit for a lower edge, set it for an upper one
  assign bit_mask = 10'(1) << round;
  assign next_trial = edge_upper ? (result[issue_target] | bit_mask) : (result[issue_target] & ~bit_mask);

  // Issue target by target, waiting for the target's previous round
  assign issue = issuing && !(issue_line == 2'd0 && pending[issue_target]);
  assign issue_slot = {!edge_upper, issue_line};

  // Register the request, zero while not issuing, since the fitter ORs its own request in
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= issue;
    end
    mac_a <= issuing ? 30'(signed'(slope[issue_slot])) : 30'd0;
    mac_b <= issuing ? {6'd0, (issue_line == 2'd0) ? next_trial : trial[issue_target]} : 16'd0;
    mac_tag <= {issue_target, issue_line};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issuing <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !active) begin
        active <= 1'b1;
        issuing <= 1'b1;
      end
      if (issue && issue_target == 2'd3 && issue_line == 2'd3 && round == 4'd0) begin
        issuing <= 1'b0;
      end
      if (active && !issuing && pending == '0 && !stage_valid[STAGES-1]) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !active) begin
      edge_upper <= upper_edge;
      round <= 4'd9;
      issue_target <= '0;
      issue_line <= '0;
      for (int k = 0; k < 4; k++) begin
        result[k] <= upper_edge ? 10'd0 : 10'd1023;
      end
    end else if (issue) begin
      issue_line <= issue_line + 1'b1;
      if (issue_line == 2'd3) begin
        issue_target <= issue_target + 1'b1;
      end
      if (issue_line == 2'd3 && issue_target == 2'd3 && round != 4'd0) begin
        round <= round - 1'b1;
      end
    end
    if (issue && issue_line == 2'd0) begin
      trial[issue_target] <= next_trial;
    end
    if (stage_valid[STAGES-1] && stage_line[STAGES-1] == 2'd3 && total <= TERM_ONE) begin
      result[stage_target[STAGES-1]] <= trial[stage_target[STAGES-1]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (start && !active)) begin
      pending <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (issue && issue_line == 2'd0 && issue_target == 2'(k)) begin
          pending[k] <= 1'b1;
        end else if (stage_valid[STAGES-1] && stage_line[STAGES-1] == 2'd3 && stage_target[STAGES-1] == 2'(k)) begin
          pending[k] <= 1'b0;
        end
      end
    end
  end

  // Carry the tags
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= active && mac_out_valid;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
    stage_target[0] <= mac_out_tag[3:2];
    stage_line[0] <= mac_out_tag[1:0];
    for (int s = 1; s < STAGES; s++) begin
      stage_target[s] <= stage_target[s-1];
      stage_line[s] <= stage_line[s-1];
    end
  end

  // Hold the product and its line's intercept, then add them
  assign result_slot = {!edge_upper, mac_out_tag[1:0]};

  always_ff @(posedge clk) begin
    product <= mac_result;
    held_intercept <= intercept[result_slot];
  end

  always_ff @(posedge clk) begin
    q_scaled <= product + 31'(signed'(held_intercept));
  end

  // Index Q in steps of 1/32; beyond the table the term is zero
  assign q_high = q_scaled[30:13];

  always_ff @(posedge clk) begin
    if (q_scaled[30]) begin
      tail_index <= '0;
      zero_term <= !use_line[{!edge_upper, stage_line[1]}];
    end else begin
      tail_index <= q_high[8:0];
      zero_term <= (q_high >= 18'(TAIL_SIZE)) || !use_line[{!edge_upper, stage_line[1]}];
    end
  end

  // Look up the tail level
  eom_qtable_tail u_tail (
    .index (tail_index),
    .value (tail_value)
  );

  // Select target and weight, then add them
  always_ff @(posedge clk) begin
    target_code <= targets[16*stage_target[1] +: 16];
    line_weight <= weight[stage_line[1]];
  end

  always_ff @(posedge clk) begin
    held_tail <= tail_value;
    held_zero[0] <= zero_term;
    bias <= {2'b00, target_code} + 18'(signed'(line_weight));
  end

  // Subtract the tail level
  always_ff @(posedge clk) begin
    exponent <= bias - {3'b000, held_tail};
    held_zero[1] <= held_zero[0];
  end

  // Raise two to the exponent
  eom_qtable_exp2 u_exp2 (
    .index (exponent[7:2]),
    .value (exp_value)
  );

  // Decode the right shift -(exponent >> 8) one-hot; none is set for a zero term
  always_ff @(posedge clk) begin
    held_exp <= exp_value;
    term_saturated <= !held_zero[1] && !exponent[17] && exponent[16:8] != '0;
    for (int k = 0; k <= 16; k++) begin
      shift_select[k] <= !held_zero[1] && (exponent[17:8] == 10'(-k));
    end
  end

  // Shift the fraction
  always_comb begin
    shifted = '0;
    for (int k = 0; k <= 16; k++) begin
      shifted = shifted | (shift_select[k] ? held_exp >> k : 17'd0);
    end
  end

  always_ff @(posedge clk) begin
    term <= term_saturated ? TERM_SATURATED : 18'(shifted);
  end

  // Sum a target's four terms
  assign total = ((stage_line[STAGES-1] == 2'd0) ? 20'd0 : running) + 20'(term);

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      running <= total;
    end
  end

  assign contours = {result[3], result[2], result[1], result[0]};

endmodule
