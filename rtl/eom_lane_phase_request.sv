// Phase command, core half

module eom_lane_phase_request
  import eom_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic [PHASE_W-1:0] code,
  input  logic               seq,
  input  logic               done,
  output logic               request,
  output logic [PHASE_W-1:0] code_hold,
  output logic               phase_done,
  output logic               phase_seq
);

  logic               done_synced;
  logic               done_seen;
  logic               waiting;
  logic               returned;
  logic               pending;
  logic [PHASE_W-1:0] pending_code;
  logic               pending_seq;
  logic               next_valid;
  logic [PHASE_W-1:0] next_code;
  logic               next_seq;
  logic               launch;

  eom_sync u_done (
    .clk (clk),
    .d   (done),
    .q   (done_synced)
  );

  // Track the command in flight
  assign waiting = request ^ done_seen;
  assign returned = done_synced ^ done_seen;

  // Pick the newest command
  assign next_valid = load | pending;
  assign next_code = load ? code : pending_code;
  assign next_seq = load ? seq : pending_seq;
  assign launch = next_valid & (~waiting | returned);

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      done_seen <= 1'b0;
      pending <= 1'b0;
    end else begin
      done_seen <= done_synced;
      request <= request ^ launch;
      pending <= next_valid & ~launch;
    end
  end

  // Keep a command that must wait
  // A newer command overwrites it, so only the newest one is ever sent.
  always_ff @(posedge clk) begin
    if (load && !launch && !rst) begin
      pending_code <= code;
      pending_seq <= seq;
    end
  end

  // Hold the code for the rx side
  always_ff @(posedge clk) begin
    if (launch && !rst) begin
      code_hold <= next_code;
      phase_seq <= next_seq;
    end
  end

  // Report an answer only if no newer command waits
  assign phase_done = ~rst & returned & ~next_valid;

  // Check that only a command in flight returns
  answer_in_flight: assert property (@(posedge clk) disable iff (rst !== 1'b0) returned |-> waiting);

endmodule
