// Sequential non-restoring divider

module eom_divider #(
  parameter int NUMERATOR_W = 43,
  parameter int DIVISOR_W = 32,
  parameter int QUOTIENT_W = 28
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [NUMERATOR_W-1:0] numerator,
  input  logic [DIVISOR_W-1:0]   divisor,
  output logic                   done,
  output logic [QUOTIENT_W-1:0]  quotient
);

  localparam int COUNT_W = $clog2(QUOTIENT_W + 1);

  logic [DIVISOR_W:0]   remainder;
  logic [COUNT_W-1:0]   count;
  logic [DIVISOR_W+1:0] shifted;
  logic [DIVISOR_W+1:0] difference;
  logic                 fits;

  // Subtract the divisor, or add it back after a negative step; the caller holds the divisor
  assign shifted = {remainder, quotient[QUOTIENT_W-1]};
  assign difference = remainder[DIVISOR_W] ? shifted + {2'b0, divisor} : shifted - {2'b0, divisor};
  assign fits = !difference[DIVISOR_W+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      done <= 1'b0;
    end else if (start) begin
      count <= COUNT_W'(QUOTIENT_W);
      done <= 1'b0;
    end else begin
      if (count != '0) begin
        count <= count - 1'b1;
      end
      done <= (count == COUNT_W'(1));
    end
  end

  // Shift the quotient bits in
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= (DIVISOR_W + 1)'(numerator[NUMERATOR_W-1:QUOTIENT_W]);
      quotient <= numerator[QUOTIENT_W-1:0];
    end else if (count != '0) begin
      remainder <= difference[DIVISOR_W:0];
      quotient <= {quotient[QUOTIENT_W-2:0], fits};
    end
  end

  // Check the first remainder
  always_comb begin
    if (!rst && start) begin
      assert ((numerator >> QUOTIENT_W) < NUMERATOR_W'(divisor));
    end
  end

endmodule
