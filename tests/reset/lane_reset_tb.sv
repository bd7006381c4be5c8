// Lane reset testbench

`timescale 1ns/1ps

module lane_reset_tb;

  localparam realtime CORE_PERIOD = 0.709ns;
  localparam realtime RX_PERIOD = 1.2045ns;
  localparam realtime CORE_RESET = 40ns;
  localparam realtime RX_RESET = 10ns;
  localparam realtime SETTLE = 100ns;
  localparam realtime RUN = 1000ns;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        mon_valid = 1'b0;
  logic [31:0] mon_sample = '0;
  logic [7:0]  mon_decision = '0;
  logic [1:0]  mon_prior = '0;
  logic [15:0] mon_tag = '0;
  logic        ctl_enable = 1'b0;
  logic        ctl_phase_load = 1'b0;
  logic [4:0]  ctl_phase_code = '0;
  logic        ctl_phase_seq = 1'b0;
  logic        ctl_arm = 1'b0;
  logic [15:0] ctl_start_tag = '0;
  logic [28:0] ctl_dwell_words = '0;
  logic        ctl_bank = 1'b0;
  logic        ctl_stop = 1'b0;
  logic [15:0] ctl_timeout = '0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;

  wire  [4:0]  phase_code;
  wire         phase_load;
  wire         sts_phase_done;
  wire  [15:0] sts_phase_tag;
  wire         sts_phase_seq;
  wire         sts_window_end;
  wire  [5:0]  sts_window_flags;
  wire         sts_busy;
  wire         sts_rx_reset;
  wire         spill_valid;
  wire  [7:0]  spill_row;
  wire         spill_bank;
  wire  [47:0] spill_count;
  wire         spill_last;
  wire  [4:0]  scan_out;

  eom_lane dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // Start the rx clock out of phase with the core clock
  initial begin
    #0.31ns;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  // Control outputs, which must be known once the reset has ended
  localparam int CONTROLS = 30;
  wire [CONTROLS-1:0] controls = {phase_load, sts_phase_done, sts_phase_tag, sts_phase_seq, sts_window_end,
                                  sts_window_flags, sts_busy, sts_rx_reset, spill_valid, spill_last};
  string names [CONTROLS];

  initial begin
    int index;
    index = CONTROLS;
    names[--index] = "phase_load";
    names[--index] = "sts_phase_done";
    for (int bit_index = 15; bit_index >= 0; bit_index--) names[--index] = $sformatf("sts_phase_tag[%0d]", bit_index);
    names[--index] = "sts_phase_seq";
    names[--index] = "sts_window_end";
    for (int bit_index = 5; bit_index >= 0; bit_index--) names[--index] = $sformatf("sts_window_flags[%0d]", bit_index);
    names[--index] = "sts_busy";
    names[--index] = "sts_rx_reset";
    names[--index] = "spill_valid";
    names[--index] = "spill_last";
  end

  `include "reset_check.svh"

  // Hold each reset for its minimum, then run
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("lane reset: core_rst_n low for %0t, rx_rst_n for %0t", CORE_RESET, RX_RESET);
    fork
      #(RX_RESET) rx_rst_n = 1'b1;
      #(CORE_RESET) core_rst_n = 1'b1;
    join
    $display("lane reset: released at %0t, checking %0d control outputs from %0t", $realtime, CONTROLS,
             $realtime + SETTLE);
    #(SETTLE) checking = 1'b1;
    #(RUN) report();
    $finish;
  end

endmodule
