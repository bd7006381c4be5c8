// Lane rx boundary registers

module eom_lane_ports_rx
  import eom_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  // monitor port
  input  logic                        mon_valid,
  input  logic [4*SAMPLE_W-1:0]       mon_sample,
  input  logic [7:0]                  mon_decision,
  input  logic [1:0]                  mon_prior,
  input  logic [TAG_W-1:0]            mon_tag,
  output logic                        word_valid,
  output logic [4*SAMPLE_W-1:0]       word_sample,
  output logic [7:0]                  word_decision,
  output logic [1:0]                  word_prior,
  output logic [TAG_W-1:0]            word_tag,
  // phase command
  input  logic                        enable,
  input  logic                        apply,
  input  logic [PHASE_W-1:0]          apply_code,
  output logic [PHASE_W-1:0]          phase_code,
  output logic                        phase_load
);

  // Capture the monitor word
  always_ff @(posedge clk) begin
    word_valid <= mon_valid;
    word_sample <= mon_sample;
    word_decision <= mon_decision;
    word_prior <= mon_prior;
    word_tag <= mon_tag;
  end

  // Launch the phase command
  // apply_code is held by the core side, which changes it only before the
  // request toggle that leads to this apply.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_code <= '0;
      phase_load <= 1'b0;
    end else begin
      phase_load <= apply & enable;
      if (apply && enable) begin
        phase_code <= apply_code;
      end
    end
  end

endmodule
