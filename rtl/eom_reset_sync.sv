// Reset synchronizer and tree

module eom_reset_sync #(
  parameter int TREE = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;
  logic [TREE-1:0] tree;

  eom_sync #(.WIDTH(1), .STAGES(3)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // Pipeline the active-high reset
  always_ff @(posedge clk) begin
    tree[0] <= ~released;
    for (int i = 1; i < TREE; i++) begin
      tree[i] <= tree[i-1];
    end
  end

  assign rst = tree[TREE-1];

endmodule
