// Result table memory

module eom_result_ram
  import eom_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_mode,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ROW_W-1:0]        row,
  input  logic [RESULT_ROW_W-1:0] write_data,
  output logic [RESULT_ROW_W-1:0] read_data
);

  fakeram7_256x256 u_ram (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & ~scan_mode)
  );

endmodule
