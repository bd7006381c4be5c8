// Histogram bank port multiplexer

module eom_bank_port
  import eom_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  accumulation_bank,

  input  logic                  clear,
  input  logic                  rmw_access,
  input  logic                  rmw_write,
  input  logic                  rmw_bank,
  input  logic [ROW_W-1:0]      rmw_row,
  input  logic [HIST_ROW_W-1:0] rmw_data,

  input  logic                  fit_access,
  input  logic                  fit_write,
  input  logic [ROW_W-1:0]      fit_row,

  input  logic                  apb_request,
  input  logic [ROW_W-1:0]      apb_row,
  output logic                  apb_taken,

  output logic                  enable,
  output logic                  write,
  output logic [ROW_W-1:0]      row,
  output logic [HIST_ROW_W-1:0] write_data
);

  logic rmw_owner;
  logic rmw_here;
  logic fit_here;
  logic owner_busy;

  assign rmw_owner = accumulation_bank == BANK;
  assign rmw_here = rmw_access & (rmw_bank == BANK) & rmw_owner;
  assign fit_here = fit_access & ~rmw_owner;
  assign owner_busy = clear | rmw_here | fit_here;
  assign apb_taken = apb_request & ~owner_busy;

  // select the user
  assign enable = owner_busy | apb_request;
  assign write = clear | (rmw_here & rmw_write) | (fit_here & fit_write);

  always_comb begin
    if (clear | rmw_here) begin
      row = rmw_row;
    end else if (fit_here) begin
      row = fit_row;
    end else begin
      row = apb_row;
    end
  end

  // Only the read-modify-write unit writes data. The clear and the fitter write zero.
  assign write_data = (rmw_here & ~clear) ? rmw_data : '0;

  // ownership checks
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~rmw_access | clear | (rmw_bank != BANK) | rmw_owner);
      assert (~fit_access | ~clear);
    end
  end

endmodule
