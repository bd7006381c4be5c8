// Dwell control and deskew

module eom_dwell_ctl
  import eom_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // registers
  input  logic                               start,
  input  logic                               abort,
  input  logic                               hold,
  input  logic [N_LANES-1:0]                 lane_enable,
  input  logic [PHASE_W-1:0]                 phase_first,
  input  logic [PHASE_W-1:0]                 phase_last,
  input  logic [DWELL_W-1:0]                 dwell_words,
  input  logic [TAG_W-1:0]                   settle_words,
  input  logic [TIMEOUT_W-1:0]               timeout,
  input  logic [63:0]                        ber_target_in,
  input  logic                               clearing,

  // lane status, aligned for the extra stage of the far lanes
  input  logic [N_LANES-1:0]                 sts_phase_done,
  input  logic [N_LANES*TAG_W-1:0]           sts_phase_tag,
  input  logic [N_LANES-1:0]                 sts_phase_seq,
  input  logic [N_LANES-1:0]                 sts_window_end,
  input  logic [N_LANES*LANE_FLAGS_W-1:0]    sts_window_flags,
  input  logic [N_LANES-1:0]                 sts_rx_reset,
  input  logic [N_LANES-1:0]                 drained,

  // lane control
  output logic [N_LANES-1:0]                 ctl_enable,
  output logic [N_LANES-1:0]                 ctl_phase_load,
  output logic [PHASE_W-1:0]                 ctl_phase_code,
  output logic [N_LANES-1:0]                 ctl_phase_seq,
  output logic [N_LANES-1:0]                 ctl_arm,
  output logic [TAG_W-1:0]                   ctl_start_tag,
  output logic [DWELL_W-1:0]                 ctl_dwell_words,
  output logic                               ctl_bank,
  output logic [N_LANES-1:0]                 ctl_stop,
  output logic [TIMEOUT_W-1:0]               ctl_timeout,

  // fitter hand-over
  output logic                               accumulation_bank,
  output logic                               fit_start,
  output logic [PHASE_W-1:0]                 fit_phase,
  output logic [N_LANES-1:0]                 fit_lanes,
  output logic [N_LANES*LANE_FLAGS_W-1:0]    fit_flags,
  output logic [63:0]                        ber_target,
  input  logic                               fit_done,

  // status
  output logic                               busy,
  output logic                               done,
  output logic                               fault,
  output logic                               held,
  output logic [PHASE_W-1:0]                 phase,
  output logic [N_LANES*LANE_FLAGS_W-1:0]    lane_flags_set
);

  localparam logic [DWELL_W-1:0] DWELL_MAX = DWELL_W'(1) << (DWELL_W - 1);
  localparam int ENABLE_WAIT_CYCLES = 32;

  typedef enum logic [3:0] {
    IDLE,
    PHASE,
    ENABLE_WAIT,
    COMMAND,
    DESKEW,
    LATEST,
    START_TAG,
    ARM,
    RUN,
    FINISH
  } state_t;

  state_t state;

  // registered lane status
  logic [N_LANES-1:0]              phase_done_q;
  logic [N_LANES*TAG_W-1:0]        phase_tag_q;
  logic [N_LANES-1:0]              phase_seq_q;
  logic [N_LANES-1:0]              window_end_q;
  logic [N_LANES*LANE_FLAGS_W-1:0] window_flags_q;
  logic [N_LANES-1:0]              rx_reset_q;
  logic [N_LANES-1:0]              drained_q;

  // sweep settings
  logic [PHASE_W-1:0]              last_copy;
  logic [TAG_W-1:0]                settle_copy;
  logic                            start_pending;
  logic                            abort_pending;

  // phase state
  logic [N_LANES-1:0]              lane_set;
  logic [N_LANES-1:0]              reported;
  logic [N_LANES-1:0]              given_up;
  logic                            timeout_given_up;
  logic                            second_command;
  logic [N_LANES*TAG_W-1:0]        tags;
  logic [TIMEOUT_W-1:0]            wait_count;
  logic [2:0]                      scan_lane;
  logic                            latest_found;
  logic [TAG_W-1:0]                latest_tag;
  logic [TAG_W-1:0]                scan_tag;
  logic [TAG_W-1:0]                tag_ahead;

  // window state
  logic [N_LANES-1:0]              armed;
  logic [N_LANES-1:0]              ended;
  logic [N_LANES-1:0]              drained_seen;
  logic [N_LANES*LANE_FLAGS_W-1:0] flags;
  logic [PHASE_W-1:0]              dwell_phase;
  logic [1:0]                      run_age;
  logic                            stop_sent;

  // bank state
  logic                            swap_pending;
  logic                            fit_busy;
  logic                            swap_ready;

  logic [N_LANES-1:0]              answered;
  logic [N_LANES-1:0]              giving_up;
  logic [N_LANES-1:0]              window_end_armed;
  logic [N_LANES-1:0]              joining;
  logic                            last_phase;
  logic                            timed_out;

  // register lane status
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_done_q <= '0;
      window_end_q <= '0;
      rx_reset_q <= '0;
      drained_q <= '0;
    end else begin
      phase_done_q <= sts_phase_done;
      window_end_q <= sts_window_end;
      rx_reset_q <= sts_rx_reset;
      drained_q <= drained;
    end
  end

  always_ff @(posedge clk) begin
    phase_tag_q <= sts_phase_tag;
    phase_seq_q <= sts_phase_seq;
    window_flags_q <= sts_window_flags;
  end

  // decode
  assign answered = lane_set & phase_done_q & ~(phase_seq_q ^ ctl_phase_seq);
  assign giving_up = lane_set & ~reported & (rx_reset_q | {N_LANES{timed_out}});
  assign window_end_armed = window_end_q & armed & ~ended;
  assign joining = lane_enable & ~ctl_enable;
  assign last_phase = phase == last_copy;
  assign timed_out = (ctl_timeout != '0) & (wait_count >= ctl_timeout);
  assign scan_tag = tags[TAG_W*scan_lane +: TAG_W];
  assign tag_ahead = scan_tag - latest_tag;
  // Hold BUSY through the done pulse, which sets STATUS.DONE on the next edge.
  assign busy = (state != IDLE) | start_pending | done;

  // start and abort requests
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (start & (state == IDLE)) begin
        start_pending <= 1'b1;
      end else if ((state == IDLE) & ~clearing) begin
        start_pending <= 1'b0;
      end

      if (state == IDLE) begin
        abort_pending <= 1'b0;
      end else if (abort) begin
        abort_pending <= 1'b1;
      end
    end
  end

  // copy settings at start
  always_ff @(posedge clk) begin
    if ((state == IDLE) & start_pending & ~clearing) begin
      last_copy <= phase_last;
      settle_copy <= settle_words;
      ctl_timeout <= timeout;
      ber_target <= ber_target_in;
      if (dwell_words == '0) begin
        ctl_dwell_words <= DWELL_W'(1);
      end else if (dwell_words > DWELL_MAX) begin
        ctl_dwell_words <= DWELL_MAX;
      end else begin
        ctl_dwell_words <= dwell_words;
      end
    end
  end

  // sweep sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= '0;
      lane_set <= '0;
      armed <= '0;
      ctl_phase_load <= '0;
      ctl_phase_seq <= '0;
      ctl_arm <= '0;
      ctl_stop <= '0;
      done <= 1'b0;
    end else begin
      ctl_phase_load <= '0;
      ctl_arm <= '0;
      ctl_stop <= '0;
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start_pending & ~clearing) begin
            phase <= phase_first;
            state <= PHASE;
          end
        end

        // Wait for the bank before the command, so that the start tag is still ahead at the arm.
        PHASE: begin
          lane_set <= lane_enable;
          given_up <= '0;
          timeout_given_up <= 1'b0;
          second_command <= 1'b0;
          wait_count <= '0;
          if (abort_pending) begin
            state <= FINISH;
          end else if (swap_pending) begin
            state <= PHASE;
          end else if (lane_enable == '0) begin
            if (last_phase | abort_pending) begin
              state <= FINISH;
            end else begin
              phase <= phase + 1'b1;
            end
          end else if (joining != '0) begin
            state <= ENABLE_WAIT;
          end else begin
            state <= COMMAND;
          end
        end

        ENABLE_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == TIMEOUT_W'(ENABLE_WAIT_CYCLES - 1)) begin
            state <= COMMAND;
          end
        end

        COMMAND: begin
          ctl_phase_load <= lane_set & ~given_up;
          ctl_phase_code <= phase;
          ctl_phase_seq <= ctl_phase_seq ^ (lane_set & ~given_up);
          reported <= '0;
          wait_count <= '0;
          state <= DESKEW;
        end

        // Collect applied tags
        // Take only an answer whose bit matches the newest command, since an
        // answer to an abandoned command can still arrive. A lane drops a
        // command only while its buffer is in reset, so sts_rx_reset gives it
        // up even with the time-out off. A lane given up by the time-out
        // has kept the others waiting while their tags ran on, so the
        // remaining lanes are commanded once more and their fresh tags set
        // the start.
        DESKEW: begin
          if (wait_count != '1) begin
            wait_count <= wait_count + 1'b1;
          end
          for (int lane = 0; lane < N_LANES; lane++) begin
            if (answered[lane] & ~giving_up[lane] & ~given_up[lane]) begin
              reported[lane] <= 1'b1;
              tags[TAG_W*lane +: TAG_W] <= phase_tag_q[TAG_W*lane +: TAG_W];
            end
            if (giving_up[lane]) begin
              given_up[lane] <= 1'b1;
            end
          end
          if (timed_out & ((giving_up & ~given_up) != '0)) begin
            timeout_given_up <= 1'b1;
          end
          if (abort_pending) begin
            state <= FINISH;
          end else if (((lane_set & ~(reported | given_up)) == '0) & timeout_given_up & ~second_command) begin
            second_command <= 1'b1;
            state <= COMMAND;
          end else if ((lane_set & ~(reported | given_up)) == '0) begin
            scan_lane <= '0;
            latest_found <= 1'b0;
            latest_tag <= '0;
            state <= LATEST;
          end
        end

        // Take the modular latest tag, one lane a cycle.
        LATEST: begin
          if (reported[scan_lane] & (~latest_found | ~tag_ahead[TAG_W-1])) begin
            latest_tag <= scan_tag;
            latest_found <= 1'b1;
          end
          scan_lane <= scan_lane + 1'b1;
          if (scan_lane == 3'(N_LANES - 1)) begin
            state <= START_TAG;
          end
        end

        START_TAG: begin
          ctl_start_tag <= latest_tag + settle_copy;
          if (abort_pending) begin
            state <= FINISH;
          end else begin
            state <= ARM;
          end
        end

        ARM: begin
          ctl_arm <= lane_set;
          ctl_bank <= accumulation_bank;
          armed <= lane_set;
          ended <= '0;
          flags <= '0;
          dwell_phase <= phase;
          run_age <= '0;
          stop_sent <= 1'b0;
          state <= RUN;
        end

        // Stop the windows on abort once the lanes have surely taken the arm.
        RUN: begin
          if (run_age != 2'd3) begin
            run_age <= run_age + 1'b1;
          end
          for (int lane = 0; lane < N_LANES; lane++) begin
            if (window_end_armed[lane]) begin
              ended[lane] <= 1'b1;
              flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W] <= window_flags_q[LANE_FLAGS_W*lane +: LANE_FLAGS_W];
            end
          end
          if (abort_pending & ~stop_sent & (run_age == 2'd3)) begin
            ctl_stop <= armed & ~ended & ~window_end_armed;
            stop_sent <= 1'b1;
          end
          if (ended == armed) begin
            if (last_phase | abort_pending) begin
              state <= FINISH;
            end else begin
              phase <= phase + 1'b1;
              state <= PHASE;
            end
          end
        end

        FINISH: begin
          if (~swap_pending & ~fit_busy & ~held) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // window flags to the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_flags_set <= '0;
      fault <= 1'b0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_flags_set[LANE_FLAGS_W*lane +: LANE_FLAGS_W] <=
          window_end_armed[lane] ? window_flags_q[LANE_FLAGS_W*lane +: LANE_FLAGS_W] : '0;
      end
      fault <= fault_in_ended(window_end_armed, window_flags_q);
    end
  end

  function automatic logic fault_in_ended(input logic [N_LANES-1:0] ends,
                                          input logic [N_LANES*LANE_FLAGS_W-1:0] all_flags);
    logic any;
    any = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      any = any | (ends[lane] & (all_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W] != '0));
    end
    return any;
  endfunction

  // drain reports
  always_ff @(posedge clk) begin
    if (rst) begin
      drained_seen <= '0;
    end else if (state == ARM) begin
      drained_seen <= '0;
    end else begin
      drained_seen <= drained_seen | (drained_q & armed);
    end
  end

  // Follow LANE_ENABLE between sweeps. Keep a lane enabled until its last flush has drained.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_enable <= '0;
    end else if (state == IDLE) begin
      ctl_enable <= lane_enable | (armed & ~drained_seen);
    end else begin
      ctl_enable <= lane_set | (armed & ~drained_seen);
    end
  end

  // swap and fitter hand-over
  assign swap_ready = swap_pending & ((armed & ~drained_seen) == '0) & ~fit_busy & ~held;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      fit_busy <= 1'b0;
      held <= 1'b0;
      fit_start <= 1'b0;
      accumulation_bank <= 1'b0;
    end else begin
      fit_start <= 1'b0;

      if ((state == RUN) & (ended == armed)) begin
        swap_pending <= 1'b1;
      end else if (swap_ready) begin
        swap_pending <= 1'b0;
      end

      if (swap_ready) begin
        accumulation_bank <= ~accumulation_bank;
        fit_lanes <= armed;
        fit_flags <= flags;
        fit_phase <= dwell_phase;
        if (hold) begin
          held <= 1'b1;
        end else begin
          fit_start <= 1'b1;
          fit_busy <= 1'b1;
        end
      end else if (held & ~hold) begin
        held <= 1'b0;
        fit_start <= 1'b1;
        fit_busy <= 1'b1;
      end else if (fit_done) begin
        fit_busy <= 1'b0;
      end
    end
  end

endmodule
