// Lane spill scanner

module eom_lane_scanner
  import eom_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [ROWS-1:0]               row_flags,
  input  logic [ROWS-1:0][SPILL_W-1:0]  values,
  input  logic                          flush_start,
  output logic [ROWS-1:0]               take,
  output logic                          spill_valid,
  output logic [ROW_W-1:0]              spill_row,
  output logic [SPILL_W-1:0]            spill_count,
  output logic                          spill_last,
  output logic                          flush_done
);

  logic [ROWS-1:0]   pending;
  logic [ROWS-1:0]   after_last;
  logic [ROWS-1:0]   select;
  logic [ROWS-1:0]   take_lines;
  logic              picked;
  logic              last;
  logic              flushing;
  logic              pointer_rst;

  logic [2*ROWS-1:0] requests;
  logic [2*ROWS-1:0] first;
  logic [ROWS-1:0]   grant;
  logic [2*ROWS-1:0] covered;
  logic [2*ROWS-1:0] selected_below;
  logic              allowed;

  // Or every bit with all bits below it, in log depth
  function automatic logic [2*ROWS-1:0] prefix_or(input logic [2*ROWS-1:0] bits);
    logic [2*ROWS-1:0] result;
    result = bits;
    for (int level = 0; (1 << level) < 2 * ROWS; level++) begin
      for (int i = 0; i < 2 * ROWS; i++) begin
        if (((i >> level) & 1) == 1) begin
          result[i] = result[i] | result[((i >> level) << level) - 1];
        end
      end
    end
    return result;
  endfunction

  // Mark the rows whose row number has a given bit set
  function automatic logic [ROWS-1:0] rows_with_bit(input int position);
    logic [ROWS-1:0] rows;
    for (int r = 0; r < ROWS; r++) begin
      rows[r] = ((r >> position) & 1) == 1;
    end
    return rows;
  endfunction

  // Arbitrate round robin
  // The rows after the last grant come first in the lower half, all rows
  // follow in the upper half, and the first request found wins.
  assign requests = {pending, pending & after_last};

  assign covered = prefix_or(requests);
  assign first = requests & ~{covered[2*ROWS-2:0], 1'b0};
  assign grant = first[ROWS-1:0] | first[2*ROWS-1:ROWS];

  // Grant at most every second cycle, never as the flush starts
  assign allowed = ~picked & ~flush_start;

  // Drive the counters from their own copy of the select register
  // The copy halves the fanout of each select line. It differs from select
  // in reset, where it clears every counter, so synthesis keeps both.
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      take_lines <= '1;
      picked <= 1'b0;
      last <= 1'b0;
      flushing <= 1'b0;
    end else begin
      select <= allowed ? grant : '0;
      take_lines <= allowed ? grant : '0;
      picked <= allowed & (|pending);
      last <= allowed & flushing & grant[ROWS-1];
      if (flush_start) begin
        flushing <= 1'b1;
      end else if (allowed && grant[ROWS-1]) begin
        flushing <= 1'b0;
      end
    end
  end

  // Keep a local copy of the reset for the round-robin pointer
  // The pointer's value does not matter, so it takes its reset a cycle late
  // and off the tree's critical fanout.
  always_ff @(posedge clk) begin
    pointer_rst <= rst;
  end

  // Set every row pending for the flush
  // A granted row's pending bit is masked for one cycle, while its flag
  // still shows the value being sent. In reset the counters clear, and so
  // do the pending bits after them.
  always_ff @(posedge clk) begin
    if (flush_start) begin
      pending <= '1;
    end else begin
      pending <= (flushing ? pending : row_flags) & ~select;
    end
  end

  // Point the arbiter after the last grant
  // This runs in the cycle after the grant, when no grant can follow, to keep
  // it off the arbiter's path.
  assign selected_below = prefix_or({{ROWS{1'b0}}, select});

  always_ff @(posedge clk) begin
    if (pointer_rst || flush_start) begin
      after_last <= '1;
    end else if (picked) begin
      after_last <= selected_below[ROWS-1:0] & ~select;
    end
  end

  assign take = take_lines;

  // Encode the selected row
  for (genvar k = 0; k < ROW_W; k++) begin : g_row_bit
    localparam logic [ROWS-1:0] ROW_BIT = rows_with_bit(k);
    assign spill_row[k] = |(select & ROW_BIT);
  end

  // Multiplex the selected row's values
  for (genvar j = 0; j < SPILL_W; j++) begin : g_count_bit
    logic [ROWS-1:0] column;
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign column[r] = select[r] & values[r][j];
    end
    assign spill_count[j] = |column;
  end

  assign spill_valid = picked;
  assign spill_last = last;
  assign flush_done = last;

  one_in_two: assert property (@(posedge clk) disable iff (rst !== 1'b0) picked |=> !picked);

  // Check the carry latency of a lone flag
  // A row flagged alone, with nothing pending and no flush, is selected two
  // edges after its counter set the flag. With the lane's boundary register
  // and the top's read-modify-write, the carry is written within 8 cycles.
  lone_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ($past($onehot(row_flags) && pending == '0 && !flushing && !flush_start, 2) && $past(row_flags, 3) == '0
     && !$past(flush_start)) |-> select == $past(row_flags, 2));

endmodule
