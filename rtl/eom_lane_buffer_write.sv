// Elastic buffer write side

module eom_lane_buffer_write
  import eom_pkg::*;
#(
  parameter int ENTRY_W = 4 * HIT_W + TAG_W + 2
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 hits_valid,
  input  logic [4*HIT_W-1:0]                   hits,
  input  logic [TAG_W-1:0]                     hits_tag,
  input  logic [FIFO_PTR_W-1:0]                read_gray,
  output logic [FIFO_PTR_W-1:0]                write_gray,
  output logic [FIFO_DEPTH-1:0][ENTRY_W-1:0]   storage
);

  localparam int INDEX_W = FIFO_PTR_W - 1;

  logic [FIFO_PTR_W-1:0] write_count;
  logic [FIFO_PTR_W-1:0] write_next;
  logic                  dropped;
  logic                  full;

  // Compare with the read pointer a lap behind
  assign full = write_gray == {~read_gray[FIFO_PTR_W-1:FIFO_PTR_W-2], read_gray[FIFO_PTR_W-3:0]};
  assign write_next = write_count + 1'b1;

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_gray <= '0;
      dropped <= 1'b0;
    end else if (full) begin
      dropped <= 1'b1;
    end else begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      dropped <= 1'b0;
    end
  end

  function automatic logic [FIFO_PTR_W-1:0] to_binary(input logic [FIFO_PTR_W-1:0] code);
    logic [FIFO_PTR_W-1:0] value;
    value[FIFO_PTR_W-1] = code[FIFO_PTR_W-1];
    for (int i = FIFO_PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Check that the read pointer never passes the write pointer
  // The reader may take several slots in one rx_clk cycle, and more while
  // rx_clk is stopped, so its pointer is bounded here rather than by step.
  behind_writer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    FIFO_PTR_W'(write_count - to_binary(read_gray)) <= FIFO_PTR_W'(FIFO_DEPTH));

  // Store every slot, with the drop mark
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (!rst && !full && write_count[INDEX_W-1:0] == INDEX_W'(i)) begin
        storage[i] <= {dropped, hits_valid, hits_tag, hits};
      end
    end
  end

endmodule
