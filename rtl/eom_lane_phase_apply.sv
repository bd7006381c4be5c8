// Phase command, rx half

module eom_lane_phase_apply
  import eom_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             request,
  input  logic             phase_load,
  input  logic [TAG_W-1:0] word_tag,
  output logic             apply,
  output logic             done,
  output logic [TAG_W-1:0] applied_tag
);

  logic request_synced;
  logic request_seen;

  eom_sync u_request (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign apply = ~rst & (request_synced ^ request_seen);

  // Return the tag captured with phase_load
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      done <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (phase_load) begin
        done <= ~done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_load && !rst) begin
      applied_tag <= word_tag;
    end
  end

endmodule
