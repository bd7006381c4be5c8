// Lane dwell window

module eom_lane_window
  import eom_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  // slot from the buffer
  input  logic                    slot_valid,
  input  logic [4*HIT_W-1:0]      slot_hits,
  input  logic [TAG_W-1:0]        slot_tag,
  input  logic                    slot_word_valid,
  input  logic                    slot_dropped,
  input  logic                    buffer_reset,
  // control
  input  logic                    arm,
  input  logic [TAG_W-1:0]        start_tag,
  input  logic [DWELL_W-1:0]      dwell_words,
  input  logic                    bank,
  input  logic                    stop,
  input  logic [TIMEOUT_W-1:0]    timeout,
  input  logic                    flush_done,
  // hits to the decode stage
  output logic [4*HIT_W-1:0]      hits,
  output logic                    hits_enable,
  // status
  output logic                    window_end,
  output logic [LANE_FLAGS_W-1:0] window_flags,
  output logic                    window_bank,
  output logic                    busy,
  output logic                    flush_start
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    COUNTING,
    DRAIN,
    FLUSH
  } state_t;

  state_t                  state;
  logic [TAG_W-1:0]        expected;
  logic [DWELL_W-1:0]      remaining;
  logic [TAG_W-1:0]        last_tag;
  logic                    last_known;
  logic [TIMEOUT_W-1:0]    quiet_left;
  logic [LANE_FLAGS_W-1:0] flags;
  logic                    drained;

  logic                    idle;
  logic                    armed;
  logic                    counting;
  logic                    open;
  logic                    taking_arm;
  logic [TAG_W-1:0]        arm_distance;
  logic                    arm_missed;
  logic [TAG_W-1:0]        slot_distance;
  logic                    start_seen;
  logic                    start_passed;
  logic                    count_slot;
  logic                    last_slot;
  logic                    timed_out;
  logic [LANE_FLAGS_W-1:0] new_flags;
  logic [LANE_FLAGS_W-1:0] end_flags;
  logic                    end_now;

  assign idle = state == IDLE;
  assign armed = state == ARMED;
  assign counting = state == COUNTING;
  assign open = armed | counting;
  assign taking_arm = idle & arm;

  // Check the start tag against the current tag at arm time
  // The current tag is last_tag + 1, and the start must lie 1 to 2^15 - 1
  // beyond it, so start - last_tag must lie 2 to 2^15. A start equal to the
  // current tag counts as missed, because the slot with that tag may be in
  // this stage in the arm cycle.
  assign arm_distance = start_tag - last_tag;
  assign arm_missed = last_known & ((arm_distance[TAG_W-1:1] == '0) | (arm_distance[TAG_W-1] & (arm_distance[TAG_W-2:0] != '0)));

  // Watch for the start slot
  // The expected tag holds the start tag until counting begins.
  assign slot_distance = expected - slot_tag;
  assign start_seen = armed & slot_valid & (slot_tag == expected);
  assign start_passed = armed & slot_valid & slot_distance[TAG_W-1];

  // Count slots from the start slot
  assign count_slot = start_seen | (counting & slot_valid);
  assign last_slot = count_slot & (remaining == DWELL_W'(1));

  // Time out with no slot
  assign timed_out = open & ~slot_valid & (timeout != '0) & (quiet_left == TIMEOUT_W'(1));

  // Collect the flags
  always_comb begin
    new_flags = '0;
    new_flags[FLAG_MISSED_START] = (taking_arm & arm_missed) | start_passed;
    new_flags[FLAG_TAG_SLIP] = counting & slot_valid & (slot_tag != expected);
    new_flags[FLAG_OVERFLOW] = open & slot_valid & slot_dropped;
    new_flags[FLAG_NO_SLOT] = timed_out;
    new_flags[FLAG_RX_RESET] = (taking_arm | open) & buffer_reset;
    new_flags[FLAG_STOPPED] = open & stop;
  end

  assign end_flags = (open ? flags : '0) | new_flags;
  assign end_now = (taking_arm & (arm_missed | buffer_reset)) | (open & (last_slot | stop | buffer_reset | timed_out | start_passed));

  // Step the window
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      drained <= 1'b0;
    end else begin
      drained <= 1'b0;
      case (state)
        IDLE: begin
          if (arm) begin
            state <= end_now ? DRAIN : ARMED;
          end
        end
        ARMED: begin
          if (end_now) begin
            state <= DRAIN;
          end else if (start_seen) begin
            state <= COUNTING;
          end
        end
        COUNTING: begin
          if (end_now) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drained <= 1'b1;
          if (drained) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (flush_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the window's settings and flags
  // A dwell of 0 is taken as 1.
  always_ff @(posedge clk) begin
    if (taking_arm) begin
      window_bank <= bank;
      remaining <= (dwell_words == '0) ? DWELL_W'(1) : dwell_words;
    end else if (count_slot) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (taking_arm) begin
      flags <= new_flags;
    end else if (open) begin
      flags <= end_flags;
    end
  end

  // Track the expected tag, from the start tag on
  always_ff @(posedge clk) begin
    if (taking_arm) begin
      expected <= start_tag;
    end else if (count_slot) begin
      expected <= expected + 1'b1;
    end
  end

  // Track the last tag taken
  always_ff @(posedge clk) begin
    if (rst || buffer_reset) begin
      last_known <= 1'b0;
    end else if (slot_valid) begin
      last_known <= 1'b1;
    end
    if (slot_valid) begin
      last_tag <= slot_tag;
    end
  end

  // Count down the cycles without a slot
  always_ff @(posedge clk) begin
    if (taking_arm || slot_valid) begin
      quiet_left <= timeout;
    end else if (open) begin
      quiet_left <= quiet_left - 1'b1;
    end
  end

  // Pass the counted hits on
  always_ff @(posedge clk) begin
    hits <= slot_hits;
    if (rst) begin
      hits_enable <= 1'b0;
      window_end <= 1'b0;
    end else begin
      hits_enable <= count_slot & slot_word_valid;
      window_end <= end_now;
    end
    window_flags <= end_flags;
  end

  assign busy = ~idle;
  assign flush_start = (state == DRAIN) & drained;

endmodule
