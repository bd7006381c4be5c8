// Wallace tree of nine Booth rows

module eom_wallace_tree #(
  parameter int WIDTH = 37
) (
  input  logic                clk,
  input  logic [9*WIDTH-1:0]  rows,
  output logic [WIDTH-1:0]    sum,
  output logic [WIDTH-1:0]    carry
);

  logic [WIDTH-1:0] first_sum [3];
  logic [WIDTH-1:0] first_carry [3];
  logic [WIDTH-1:0] held_sum [3];
  logic [WIDTH-1:0] held_carry [3];
  logic [WIDTH-1:0] second_sum [2];
  logic [WIDTH-1:0] second_carry [2];
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;

  // Compress nine rows to six
  for (genvar i = 0; i < 3; i++) begin : g_first
    eom_compressor_3to2 #(.WIDTH(WIDTH)) u_compress (
      .in0   (rows[(3*i)*WIDTH +: WIDTH]),
      .in1   (rows[(3*i+1)*WIDTH +: WIDTH]),
      .in2   (rows[(3*i+2)*WIDTH +: WIDTH]),
      .sum   (first_sum[i]),
      .carry (first_carry[i])
    );
  end

  // Register stage 1
  always_ff @(posedge clk) begin
    held_sum <= first_sum;
    held_carry <= first_carry;
  end

  // Compress six rows to four
  eom_compressor_3to2 #(.WIDTH(WIDTH)) u_second_low (
    .in0   (held_sum[0]),
    .in1   (held_carry[0]),
    .in2   (held_sum[1]),
    .sum   (second_sum[0]),
    .carry (second_carry[0])
  );

  eom_compressor_3to2 #(.WIDTH(WIDTH)) u_second_high (
    .in0   (held_carry[1]),
    .in1   (held_sum[2]),
    .in2   (held_carry[2]),
    .sum   (second_sum[1]),
    .carry (second_carry[1])
  );

  // Compress four rows to two
  eom_compressor_4to2 #(.WIDTH(WIDTH)) u_third (
    .in0   (second_sum[0]),
    .in1   (second_carry[0]),
    .in2   (second_sum[1]),
    .in3   (second_carry[1]),
    .sum   (final_sum),
    .carry (final_carry)
  );

  // Register stage 2
  always_ff @(posedge clk) begin
    sum <= final_sum;
    carry <= final_carry;
  end

endmodule
