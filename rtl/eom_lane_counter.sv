// Histogram short counter

module eom_lane_counter
  import eom_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0]        match,
  input  logic              take,
  output logic [INC_W-1:0]  value,
  output logic              flag
);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] base;
  logic [2:0]         increment;
  logic [3:0]         low_sum;
  logic [9:0]         upper_plus_one;
  logic [9:0]         upper;

  // Keep only the guard bit when the row is taken
  // The scanner holds every take line high in reset, and the guard bit
  // clears there too.
  assign base = take ? {count[COUNT_W-1] & ~rst, {(COUNT_W-1){1'b0}}} : count;

  // Count the matching hits
  assign increment = 3'(match[0]) + 3'(match[1]) + 3'(match[2]) + 3'(match[3]);

  // Add the low bits, then select the upper bits by their carry
  assign low_sum = {1'b0, base[2:0]} + {1'b0, increment};
  assign upper_plus_one = base[COUNT_W-1:3] + 1'b1;
  assign upper = low_sum[3] ? upper_plus_one : base[COUNT_W-1:3];

  always_ff @(posedge clk) begin
    count <= {upper, low_sum[2:0]};
  end

  assign value = count[INC_W-1:0];
  assign flag = count[FLAG_BIT];

  guard_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0) !count[COUNT_W-1]);

endmodule
