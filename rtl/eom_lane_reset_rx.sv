// Lane rx-side resets

module eom_lane_reset_rx (
  input  logic clk,
  input  logic rx_rst_n,
  input  logic core_rst_n,
  input  logic core_half_reset,
  output logic link_rst,
  output logic rx_half_reset
);

  logic rx_rst;
  logic core_rst;
  logic core_half_seen;
  logic status;

  eom_reset_sync u_rx_reset (
    .clk   (clk),
    .rst_n (rx_rst_n),
    .rst   (rx_rst)
  );

  eom_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  eom_sync u_core_half (
    .clk (clk),
    .d   (core_half_reset),
    .q   (core_half_seen)
  );

  // Hold the rx half until the core half is out
  assign link_rst = rx_rst | core_rst | core_half_seen;

  // Report the reset two edges late
  // The core half must see the handshake toggles settle before this status.
  always_ff @(posedge clk) begin
    status <= link_rst;
    rx_half_reset <= status;
  end

endmodule
