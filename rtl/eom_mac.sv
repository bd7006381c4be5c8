// Booth-Wallace multiply-accumulate

module eom_mac #(
  parameter int A_WIDTH = 30,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = 37,
  parameter int TAG_W = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_clear,
  input  logic               in_index,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic [A_WIDTH-1:0] in_a,
  input  logic [B_WIDTH-1:0] in_b,
  output logic [WIDTH-1:0]   acc0,
  output logic [WIDTH-1:0]   acc1,
  output logic               out_valid,
  output logic [TAG_W-1:0]   out_tag,
  output logic               busy
);

  localparam int DIGITS = (B_WIDTH + 2) / 2;

  logic [2*DIGITS:0]       b_extended;
  logic [DIGITS*WIDTH-1:0] rows;
  logic [DIGITS:0]         negate;
  logic [WIDTH-1:0]        tree_sum;
  logic [WIDTH-1:0]        tree_carry;
  logic [2:0]              valid_stage;
  logic [1:0]              clear_stage;
  logic [1:0]              index_stage;
  logic [TAG_W-1:0]        tag_stage [3];
  logic [WIDTH-1:0]        saved_sum [2];
  logic [WIDTH-1:0]        saved_carry [2];
  logic [WIDTH-1:0]        addend_sum;
  logic [WIDTH-1:0]        addend_carry;
  logic [WIDTH-1:0]        next_sum;
  logic [WIDTH-1:0]        next_carry;

  // Extend B for the digits
  assign b_extended = {{(2*DIGITS-B_WIDTH){1'b0}}, in_b, 1'b0};
  assign negate[0] = 1'b0;

  // Form the Booth rows
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    eom_booth_row #(
      .A_WIDTH (A_WIDTH),
      .WIDTH   (WIDTH),
      .SHIFT   (2 * i)
    ) u_row (
      .multiplicand (in_a),
      .digit        (b_extended[2*i +: 3]),
      .negate_below (negate[i]),
      .row          (rows[i*WIDTH +: WIDTH]),
      .negate       (negate[i+1])
    );
  end

  // Compress to two rows
  eom_wallace_tree #(.WIDTH(WIDTH)) u_tree (
    .clk   (clk),
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Pipeline the controls
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], in_valid};
    end
    clear_stage <= {clear_stage[0], in_clear};
    index_stage <= {index_stage[0], in_index};
    tag_stage[0] <= in_tag;
    tag_stage[1] <= tag_stage[0];
    tag_stage[2] <= tag_stage[1];
  end

  // Add the accumulator, which stays in carry-save form
  assign addend_sum = clear_stage[1] ? '0 : saved_sum[index_stage[1]];
  assign addend_carry = clear_stage[1] ? '0 : saved_carry[index_stage[1]];

  eom_compressor_4to2 #(.WIDTH(WIDTH)) u_accumulate (
    .in0   (tree_sum),
    .in1   (tree_carry),
    .in2   (addend_sum),
    .in3   (addend_carry),
    .sum   (next_sum),
    .carry (next_carry)
  );

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (valid_stage[1] && index_stage[1] == 1'(j)) begin
        saved_sum[j] <= next_sum;
        saved_carry[j] <= next_carry;
      end
    end
  end

  // Resolve both accumulators every cycle; each changes only a cycle after its rows
  always_ff @(posedge clk) begin
    acc0 <= saved_sum[0] + saved_carry[0];
    acc1 <= saved_sum[1] + saved_carry[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_stage[2];
    end
    out_tag <= tag_stage[2];
  end

  assign busy = in_valid || (|valid_stage);

  // Check the top digit, whose +1 would have no row
  always_comb begin
    if (!rst && in_valid) begin
      assert (negate[DIGITS] == 1'b0);
    end
  end

endmodule
