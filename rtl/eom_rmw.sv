// Histogram read-modify-write

module eom_rmw
  import eom_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  spill_valid,
  input  logic [ROW_W-1:0]      spill_row,
  input  logic                  spill_bank,
  input  logic [SPILL_W-1:0]    spill_count,
  input  logic                  spill_last,

  output logic                  clearing,
  output logic                  access,
  output logic                  access_write,
  output logic                  access_bank,
  output logic [ROW_W-1:0]      access_row,
  output logic [HIST_ROW_W-1:0] write_data,
  input  logic [HIST_ROW_W-1:0] read_data_0,
  input  logic [HIST_ROW_W-1:0] read_data_1,

  output logic                  drained
);

  localparam logic [ROW_W-1:0] LAST_ROW = ROW_W'(ROWS - 1);

  // request stage
  logic                 request_valid;
  logic [ROW_W-1:0]     request_row;
  logic                 request_bank;
  logic [SPILL_W-1:0]   request_count;
  logic                 request_last;

  // read stage
  logic                 read_valid;
  logic [ROW_W-1:0]     read_row;
  logic                 read_bank;
  logic [SPILL_W-1:0]   read_count;
  logic                 read_last;
  logic                 read_forward;

  // write stage
  logic                 write_valid;
  logic [ROW_W-1:0]     write_row;
  logic                 write_bank;
  logic [SPILL_W-1:0]   write_count;
  logic                 write_last;
  logic                 write_forward;
  logic [HIST_ROW_W-1:0] write_base_read;
  logic [HIST_ROW_W-1:0] forward_sum;

  logic [ROW_W-1:0]     clear_row;
  logic                 issue_read;
  logic [HIST_ROW_W-1:0] base;
  logic [HIST_ROW_W-1:0] sum;

  // Read only in a cycle without a write. A blocked request waits here one cycle.
  assign issue_read = request_valid & ~write_valid & ~clearing;

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (spill_valid) begin
      request_valid <= 1'b1;
    end else if (issue_read) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_valid) begin
      request_row <= spill_row;
      request_bank <= spill_bank;
      request_count <= spill_count;
      request_last <= spill_last;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_row <= request_row;
      read_bank <= request_bank;
      read_count <= request_count;
      read_last <= request_last;
      read_forward <= read_valid & (read_row == request_row) & (read_bank == request_bank);
    end
  end

  // write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      write_row <= read_row;
      write_bank <= read_bank;
      write_count <= read_count;
      write_last <= read_last;
      write_forward <= read_forward;
      write_base_read <= read_bank ? read_data_1 : read_data_0;
    end
  end

  // add increments
  assign base = write_forward ? forward_sum : write_base_read;

  always_comb begin
    for (int field = 0; field < BINS_PER_ROW; field++) begin
      sum[HIST_COUNT_W*field +: HIST_COUNT_W] = base[HIST_COUNT_W*field +: HIST_COUNT_W]
                                              + HIST_COUNT_W'(write_count[INC_W*field +: INC_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      forward_sum <= sum;
    end
  end

  // drained report
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= write_valid & write_last;
    end
  end

  // clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == LAST_ROW) begin
        clearing <= 1'b0;
      end
    end
  end

  // memory request
  assign access = clearing | write_valid | issue_read;
  assign access_write = clearing | write_valid;
  assign access_bank = write_valid ? write_bank : request_bank;
  assign access_row = clearing ? clear_row : (write_valid ? write_row : request_row);
  assign write_data = sum;

  // Check the write latency of a lone spill
  lone_spill: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(spill_valid && !request_valid && !read_valid && !write_valid && !clearing, 3)
    |-> write_valid && write_row == $past(spill_row, 3));

  // Spills never arrive in two cycles in a row, so the request register is always free.
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~spill_valid | ~request_valid | issue_read);
      assert (~spill_valid | ~clearing);
    end
  end

endmodule
