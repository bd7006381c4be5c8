// Radix-4 Booth partial product row

module eom_booth_row #(
  parameter int A_WIDTH = 30,
  parameter int WIDTH = 37,
  parameter int SHIFT = 0
) (
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [2:0]         digit,
  input  logic               negate_below,
  output logic [WIDTH-1:0]   row,
  output logic               negate
);

  logic             one;
  logic             two;
  logic [A_WIDTH:0] multiple;
  logic [A_WIDTH:0] selected;
  logic [WIDTH-1:0] extended;

  // Encode the digit
  assign one = digit[1] ^ digit[0];
  assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
  assign negate = digit[2];

  // Select 0, A or 2A
  always_comb begin
    if (two) begin
      multiple = {multiplicand, 1'b0};
    end else if (one) begin
      multiple = {multiplicand[A_WIDTH-1], multiplicand};
    end else begin
      multiple = '0;
    end
  end

  // Invert a negative multiple
  assign selected = negate ? ~multiple : multiple;
  assign extended = WIDTH'({{(WIDTH - A_WIDTH - 1){selected[A_WIDTH]}}, selected});

  // Place the row; the previous digit's +1 sits two columns below it
  generate
    if (SHIFT == 0) begin : g_first
      assign row = extended;
    end else if (SHIFT == 2) begin : g_second
      assign row = {extended[WIDTH-3:0], 1'b0, negate_below};
    end else begin : g_next
      assign row = {extended[WIDTH-1-SHIFT:0], 1'b0, negate_below, {(SHIFT - 2){1'b0}}};
    end
  endgenerate

endmodule
