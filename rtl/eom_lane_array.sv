// Lane counter array

module eom_lane_array
  import eom_pkg::*;
#(
  parameter int HALF = N_BINS / 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [3:0][3:0][7:0]                  pattern_lines,
  input  logic [3:0][3:0][HALF-1:0]             bin_lines,
  input  logic [ROWS-1:0]                       take,
  output logic [ROWS-1:0][SPILL_W-1:0]          values,
  output logic [ROWS-1:0]                       row_flags
);

  // Place one counter for each bin of each row
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int PATTERN = row / ROWS_PER_PATTERN;
    logic [BINS_PER_ROW-1:0] flags;

    for (genvar field = 0; field < BINS_PER_ROW; field++) begin : g_field
      localparam int BIN = (row % ROWS_PER_PATTERN) * BINS_PER_ROW + field;
      localparam int QUADRANT = (PATTERN / 8) * 2 + BIN / HALF;
      logic [3:0] match;

      for (genvar h = 0; h < 4; h++) begin : g_hit
        assign match[h] = pattern_lines[QUADRANT][h][PATTERN%8] & bin_lines[QUADRANT][h][BIN%HALF];
      end

      eom_lane_counter u_counter (
        .clk   (clk),
        .rst   (rst),
        .match (match),
        .take  (take[row]),
        .value (values[row][INC_W*field+INC_W-1:INC_W*field]),
        .flag  (flags[field])
      );
    end

    assign row_flags[row] = |flags;
  end

endmodule
