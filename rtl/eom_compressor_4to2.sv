// Row 4:2 compressor

module eom_compressor_4to2 #(
  parameter int WIDTH = 37
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] lateral;
  logic [WIDTH-1:0] lateral_in;
  logic [WIDTH-1:0] majority;

  // Add the first three rows
  assign partial = in0 ^ in1 ^ in2;
  assign lateral = (in0 & in1) | (in0 & in2) | (in1 & in2);

  // Pass the lateral carry up
  assign lateral_in = {lateral[WIDTH-2:0], 1'b0};

  // Add the fourth row and the lateral carry
  assign sum = partial ^ in3 ^ lateral_in;
  assign majority = (partial & in3) | (partial & lateral_in) | (in3 & lateral_in);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
