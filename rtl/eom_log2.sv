// Fixed-point log2 of a count

module eom_log2 (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [12:0] result
);

  logic [4:0]  exponent;
  logic [31:0] normalized;
  logic [4:0]  held_exponent;
  logic [6:0]  held_mantissa;
  logic [7:0]  fraction;
  logic [4:0]  result_exponent;
  logic [7:0]  result_fraction;

  // Find the leading one
  always_comb begin
    exponent = '0;
    for (int i = 1; i < 32; i++) begin
      if (value[i]) begin
        exponent = 5'(i);
      end
    end
  end

  // Shift the leading one up
  assign normalized = value << (5'd31 - exponent);

  always_ff @(posedge clk) begin
    held_exponent <= exponent;
    held_mantissa <= normalized[30:24];
  end

  // Look up the fraction
  eom_qtable_log2 u_table (
    .index (held_mantissa),
    .value (fraction)
  );

  // Register the fraction
  always_ff @(posedge clk) begin
    result_exponent <= held_exponent;
    result_fraction <= fraction;
  end

  assign result = {result_exponent, result_fraction};

endmodule
