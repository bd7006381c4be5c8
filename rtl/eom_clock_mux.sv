// Scan clock mux

module eom_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Select the scan clock in shift
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
