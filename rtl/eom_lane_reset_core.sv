// Lane core-side resets

module eom_lane_reset_core (
  input  logic clk,
  input  logic core_rst_n,
  input  logic rx_rst_n,
  input  logic rx_half_reset,
  output logic core_rst,
  output logic link_rst,
  output logic rx_side_reset
);

  logic rx_rst;
  logic rx_half_seen;
  logic link_stage;

  eom_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  eom_reset_sync u_rx_reset (
    .clk   (clk),
    .rst_n (rx_rst_n),
    .rst   (rx_rst)
  );

  eom_sync u_rx_half (
    .clk (clk),
    .d   (rx_half_reset),
    .q   (rx_half_seen)
  );

  // Hold the core half until the rx half is seen in reset
  // The extra stage delays entry so that the rx half is already in reset
  // when it could first act on the reset read pointer.
  always_ff @(posedge clk) begin
    link_stage <= core_rst | rx_rst;
    link_rst <= link_stage | (link_rst & ~rx_half_seen);
    rx_side_reset <= link_rst | rx_half_seen;
  end

endmodule
