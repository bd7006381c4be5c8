// Elastic buffer read side

module eom_lane_buffer_read
  import eom_pkg::*;
#(
  parameter int ENTRY_W = 4 * HIT_W + TAG_W + 2
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0]   storage,
  input  logic [FIFO_PTR_W-1:0]                write_gray,
  output logic [FIFO_PTR_W-1:0]                read_gray,
  output logic                                 slot_valid,
  output logic [ENTRY_W-1:0]                   slot
);

  localparam int INDEX_W = FIFO_PTR_W - 1;

  logic [FIFO_PTR_W-1:0] read_count;
  logic [FIFO_PTR_W-1:0] read_next;
  logic                  empty;

  assign empty = read_gray == write_gray;
  assign read_next = read_count + 1'b1;

  // Take one slot a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_gray <= '0;
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= ~empty;
      if (!empty) begin
        read_count <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // Register the slot
  // The entry was written at least three core cycles before its pointer
  // arrived here, so it is stable while it is read.
  always_ff @(posedge clk) begin
    if (!empty) begin
      slot <= storage[read_count[INDEX_W-1:0]];
    end
  end

endmodule
