// Lane hit decode

module eom_lane_decode
  import eom_pkg::*;
#(
  parameter int HALF = N_BINS / 2
) (
  input  logic                          clk,
  input  logic [4*HIT_W-1:0]            hits,
  input  logic                          hits_enable,
  output logic [3:0][3:0][7:0]          pattern_lines,
  output logic [3:0][3:0][HALF-1:0]     bin_lines
);

  // Decode each hit into the lines of each quadrant
  // Quadrant q holds patterns 8 * (q / 2) and up and bins HALF * (q % 2) and
  // up. Each quadrant's lines also carry the other field's half, so that no
  // two quadrants hold equal registers and synthesis keeps every copy.
  for (genvar h = 0; h < 4; h++) begin : g_hit
    logic [PATTERN_W-1:0] pattern;
    logic [BIN_W-1:0]     bin;
    logic [1:0]           bin_half;
    logic [1:0]           pattern_half;

    assign pattern = hits[HIT_W*h+HIT_W-1:HIT_W*h+BIN_W];
    assign bin = hits[HIT_W*h+BIN_W-1:HIT_W*h];
    assign bin_half[0] = bin < BIN_W'(HALF);
    assign bin_half[1] = ~bin_half[0];
    assign pattern_half[0] = ~pattern[PATTERN_W-1];
    assign pattern_half[1] = pattern[PATTERN_W-1];

    for (genvar q = 0; q < 4; q++) begin : g_quadrant
      always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
          pattern_lines[q][h][i] <= hits_enable & bin_half[q%2] & (pattern == PATTERN_W'(8 * (q / 2) + i));
        end
        for (int j = 0; j < HALF; j++) begin
          bin_lines[q][h][j] <= pattern_half[q/2] & (bin == BIN_W'(HALF * (q % 2) + j));
        end
      end
    end
  end

endmodule
