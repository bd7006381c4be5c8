// elara-EOM lane monitor model

module eom_tb_monitor #(
  parameter int LANE = 0
) (
  output logic rx_clk,
  output logic mon_valid,
  output logic [31:0] mon_sample,
  output logic [7:0] mon_decision,
  output logic [1:0] mon_prior,
  output logic [15:0] mon_tag,
  input logic rx_rst_n,
  input logic core_rst_n,
  input logic [4:0] phase_code,
  input logic phase_load
);

  timeunit 1ns;
  timeprecision 1ps;

  import eom_tb_pkg::*;

  eom_tb_pkg::mon_word_t word;
  logic load_seen;
  logic code_known;
  logic [4:0] code_seen;
  realtime last_reset;

  // phase_code returns to 0 in either reset, without phase_load
  always @(negedge rx_rst_n or negedge core_rst_n) begin
    code_known = 1'b0;
  end

  always @(posedge rx_rst_n or posedge core_rst_n) begin
    last_reset = $realtime;
  end

  // Generate the recovered clock from the running edge time rather than by
  // adding rounded half periods, so that the average period is exact at 1 ps
  // resolution.
  initial begin : clock
    realtime edge_time;
    rx_clk = 1'b0;
    wait (eom_tb_pkg::clocks_ready);
    edge_time = eom_tb_pkg::rx_first_edge[LANE];
    forever begin
      if (edge_time > $realtime) #(edge_time - $realtime);
      if (eom_tb_pkg::rx_stopped[LANE]) begin
        rx_clk = 1'b0;
      end else begin
        rx_clk = ~rx_clk;
      end
      edge_time += eom_tb_pkg::rx_period[LANE] / 2.0;
    end
  end

  // drive one slot
  task automatic drive_slot();
    word = eom_tb_pkg::word_at(LANE, eom_tb_pkg::lane_slot[LANE]);
    mon_valid = word.valid;
    mon_sample = word.sample;
    mon_decision = word.decision;
    mon_prior = word.prior;
    mon_tag = eom_tb_pkg::tag_now(LANE, eom_tb_pkg::lane_slot[LANE]);
    eom_tb_pkg::trace_slot(LANE, eom_tb_pkg::lane_slot[LANE], {mon_valid, mon_prior, mon_decision, mon_sample}, mon_tag);
  endtask

  initial begin
    mon_valid = 1'b0;
    mon_sample = '0;
    mon_decision = '0;
    mon_prior = '0;
    mon_tag = '0;
    load_seen = 1'b0;
    code_known = 1'b0;
    code_seen = '0;
    last_reset = 0.0;
    wait (eom_tb_pkg::clocks_ready);
    drive_slot();
  end

  // Sample phase_load on the falling edge, where it shows what the last
  // rising edge launched, and the bus still holds the word captured there.
  always @(negedge rx_clk) begin
    if (phase_load === 1'b1) begin
      if (load_seen) begin
        eom_tb_pkg::report_error($sformatf("lane %0d: phase_load high for two rx cycles", LANE));
      end
      eom_tb_pkg::record_load(LANE, eom_tb_pkg::lane_slot[LANE], mon_tag, phase_code);
      code_seen = phase_code;
      code_known = 1'b1;
    end else if (phase_load !== 1'b0 && eom_tb_pkg::checks_on) begin
      eom_tb_pkg::report_error($sformatf("lane %0d: phase_load unknown", LANE));
    end else if (code_known && phase_code !== code_seen && $realtime > last_reset + 30.0) begin
      eom_tb_pkg::report_error($sformatf("lane %0d: phase_code moved from %0d to %0d without phase_load", LANE, code_seen, phase_code));
      code_seen = phase_code;
    end
    if (rx_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      code_known = 1'b0;
    end
    load_seen = (phase_load === 1'b1);
    if (load_seen && eom_tb_pkg::jump_pending[LANE]) begin
      eom_tb_pkg::hold_tag(LANE, eom_tb_pkg::jump_tag[LANE]);
      eom_tb_pkg::jump_pending[LANE] = 1'b0;
    end
    eom_tb_pkg::lane_slot[LANE]++;
    drive_slot();
  end

endmodule
