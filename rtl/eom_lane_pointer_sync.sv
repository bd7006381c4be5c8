// Gray pointer synchronizer

module eom_lane_pointer_sync
  import eom_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [FIFO_PTR_W-1:0] gray,
  output logic [FIFO_PTR_W-1:0] gray_synced
);

  eom_sync #(.WIDTH(FIFO_PTR_W), .STAGES(SYNC_STAGES)) u_sync (
    .clk (clk),
    .d   (gray),
    .q   (gray_synced)
  );

  function automatic logic [FIFO_PTR_W-1:0] to_binary(input logic [FIFO_PTR_W-1:0] code);
    logic [FIFO_PTR_W-1:0] value;
    value[FIFO_PTR_W-1] = code[FIFO_PTR_W-1];
    for (int i = FIFO_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Check that the pointer moves one code at most while this half runs
  one_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    FIFO_PTR_W'(to_binary(gray_synced) - to_binary($past(gray_synced))) <= FIFO_PTR_W'(1));

endmodule
