// Top reset testbench

`timescale 1ns/1ps

module top_reset_tb;

  localparam realtime CORE_PERIOD = 0.709ns;
  localparam realtime APB_PERIOD = 5ns;
  localparam realtime RX_PERIOD = 1.2045ns;
  localparam realtime CORE_RESET = 40ns;
  localparam realtime APB_RESET = 40ns;
  localparam realtime RX_RESET = 10ns;
  localparam realtime SETTLE = 100ns;
  localparam realtime RUN = 2000ns;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [44:0] scan_in = '0;
  wire  [44:0] scan_out;

  // Monitor and phase ports of lane N, its rx clock started OFFSET after the core clock
  `define LANE_PORTS(N, OFFSET) \
    logic rx_clk``N = 1'b0; \
    logic rx_rst_n``N = 1'b0; \
    logic mon``N``_valid = 1'b0; \
    logic [31:0] mon``N``_sample = '0; \
    logic [7:0] mon``N``_decision = '0; \
    logic [1:0] mon``N``_prior = '0; \
    logic [15:0] mon``N``_tag = '0; \
    wire [4:0] phase``N``_code; \
    wire phase``N``_load; \
    initial begin \
      #(OFFSET); \
      forever #(RX_PERIOD / 2) rx_clk``N = ~rx_clk``N; \
    end \
    initial #(RX_RESET) rx_rst_n``N = 1'b1;

  `LANE_PORTS(0, 0.11ns)
  `LANE_PORTS(1, 0.23ns)
  `LANE_PORTS(2, 0.37ns)
  `LANE_PORTS(3, 0.41ns)
  `LANE_PORTS(4, 0.53ns)
  `LANE_PORTS(5, 0.67ns)
  `LANE_PORTS(6, 0.79ns)
  `LANE_PORTS(7, 0.83ns)

  elara_eom dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Start the APB clock out of phase with the core clock
  initial begin
    #1.3ns;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // Control outputs, which must be known once the reset has ended
  localparam int CONTROLS = 11;
  wire [CONTROLS-1:0] controls = {apb_pready, apb_pslverr, irq, phase0_load, phase1_load, phase2_load, phase3_load,
                                  phase4_load, phase5_load, phase6_load, phase7_load};
  string names [CONTROLS] = '{"phase7_load", "phase6_load", "phase5_load", "phase4_load", "phase3_load",
                              "phase2_load", "phase1_load", "phase0_load", "irq", "apb_pslverr", "apb_pready"};

  `include "reset_check.svh"

  // Hold each reset for its minimum, then run
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("top reset: core_rst_n low for %0t, apb_presetn for %0t, rx_rst_n0 to 7 for %0t", CORE_RESET,
             APB_RESET, RX_RESET);
    fork
      #(CORE_RESET) core_rst_n = 1'b1;
      #(APB_RESET) apb_presetn = 1'b1;
    join
    $display("top reset: released at %0t, checking %0d control outputs from %0t", $realtime, CONTROLS,
             $realtime + SETTLE);
    #(SETTLE) checking = 1'b1;
    #(RUN) report();
    $finish;
  end

endmodule
