// Phase command, core half

module eom_lane_phase_request
  import eom_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic [PHASE_W-1:0] code,
  input  logic               done,
  output logic               request,
  output logic [PHASE_W-1:0] code_hold,
  output logic               phase_done
);

  logic done_synced;
  logic done_seen;
  logic waiting;

  eom_sync u_done (
    .clk (clk),
    .d   (done),
    .q   (done_synced)
  );

  // Drop a command while the previous one is still crossing
  assign waiting = request ^ done_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_synced;
      if (load && !waiting) begin
        request <= ~request;
      end
    end
  end

  // Hold the code for the rx side
  always_ff @(posedge clk) begin
    if (load && !waiting && !rst) begin
      code_hold <= code;
    end
  end

  assign phase_done = ~rst & (done_synced ^ done_seen);

endmodule
