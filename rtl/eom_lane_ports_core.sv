// Lane core boundary registers

module eom_lane_ports_core
  import eom_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  // control from the top
  input  logic                    ctl_enable,
  input  logic                    ctl_phase_load,
  input  logic [PHASE_W-1:0]      ctl_phase_code,
  input  logic                    ctl_phase_seq,
  input  logic                    ctl_arm,
  input  logic [TAG_W-1:0]        ctl_start_tag,
  input  logic [DWELL_W-1:0]      ctl_dwell_words,
  input  logic                    ctl_bank,
  input  logic                    ctl_stop,
  input  logic [TIMEOUT_W-1:0]    ctl_timeout,
  output logic                    enable,
  output logic                    phase_load,
  output logic [PHASE_W-1:0]      phase_code,
  output logic                    phase_seq,
  output logic                    arm,
  output logic [TAG_W-1:0]        start_tag,
  output logic [DWELL_W-1:0]      dwell_words,
  output logic                    bank,
  output logic                    stop,
  output logic [TIMEOUT_W-1:0]    timeout,
  // status from the lane
  input  logic                    phase_done,
  input  logic [TAG_W-1:0]        phase_tag,
  input  logic                    phase_done_seq,
  input  logic                    window_end,
  input  logic [LANE_FLAGS_W-1:0] window_flags,
  input  logic                    busy,
  input  logic                    rx_reset,
  input  logic                    spill_valid,
  input  logic [ROW_W-1:0]        spill_row,
  input  logic                    spill_bank,
  input  logic [SPILL_W-1:0]      spill_count,
  input  logic                    spill_last,
  output logic                    sts_phase_done,
  output logic [TAG_W-1:0]        sts_phase_tag,
  output logic                    sts_phase_seq,
  output logic                    sts_window_end,
  output logic [LANE_FLAGS_W-1:0] sts_window_flags,
  output logic                    sts_busy,
  output logic                    sts_rx_reset,
  output logic                    spill_valid_out,
  output logic [ROW_W-1:0]        spill_row_out,
  output logic                    spill_bank_out,
  output logic [SPILL_W-1:0]      spill_count_out,
  output logic                    spill_last_out
);

  logic active;
  logic phase_out;
  logic end_out;
  logic spill_out;

  // Capture the control inputs
  always_ff @(posedge clk) begin
    enable <= ctl_enable;
    phase_load <= ctl_phase_load;
    phase_code <= ctl_phase_code;
    phase_seq <= ctl_phase_seq;
    arm <= ctl_arm;
    start_tag <= ctl_start_tag;
    dwell_words <= ctl_dwell_words;
    bank <= ctl_bank;
    stop <= ctl_stop;
    timeout <= ctl_timeout;
  end

  // Qualify the outputs
  // A disabled lane's gated logic is frozen, so everything it shows is
  // masked here rather than trusted.
  assign active = enable & ~rst;
  assign phase_out = active & phase_done;
  assign end_out = active & window_end;
  assign spill_out = active & spill_valid;

  // Launch the status and spills
  always_ff @(posedge clk) begin
    sts_phase_done <= phase_out;
    sts_phase_tag <= phase_out ? phase_tag : '0;
    sts_phase_seq <= phase_out & phase_done_seq;
    sts_window_end <= end_out;
    sts_window_flags <= end_out ? window_flags : '0;
    sts_busy <= active & busy;
    sts_rx_reset <= active & rx_reset;
    spill_valid_out <= spill_out;
    spill_row_out <= spill_out ? spill_row : '0;
    spill_bank_out <= spill_out & spill_bank;
    spill_count_out <= spill_out ? spill_count : '0;
    spill_last_out <= spill_out & spill_last;
  end

endmodule
