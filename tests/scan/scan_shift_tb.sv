// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10ns;
  localparam int FLUSH = 64;

  `include "scan_chains.svh"

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT

  // Give each chain its own bit stream
  function automatic bit pattern(int chain, int cycle);
    bit [31:0] mix;
    mix = (chain + 1) * 32'h9e3779b9 ^ (cycle + 1) * 32'h85ebca6b;
    mix ^= mix >> 15;
    mix *= 32'h2c1b3c6d;
    mix ^= mix >> 12;
    return mix[9];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    int cycles;
    cycles = LONGEST + FLUSH;
    $display("scan shift: %0d chains of %0d to %0d flip-flops, %0d cycles", CHAINS, SHORTEST, LONGEST, cycles);
    foreach (errors[chain]) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Shift: check scan_out against the bits driven one chain length
    // earlier, then drive the next bit and give the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (cycle < LENGTH[chain]) begin
          if (seen !== 1'bx) begin
            if (errors[chain] < 3) begin
              $display("scan shift: chain %0d shows %b at cycle %0d, before its length of %0d", chain, seen,
                       cycle, LENGTH[chain]);
            end
            errors[chain]++;
          end
        end else begin
          logic expected;
          expected = pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
          checked[chain]++;
          if (seen !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan shift: chain %0d shows %b at cycle %0d, expected %b", chain, seen, cycle, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan shift: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Report every chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan shift: chain %0d, length %0d, %0s, %0d bits checked, %0d errors", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
        if (errors[chain] != 0 || checked[chain] < FLUSH) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("scan shift: PASS, %0d chains", CHAINS);
      end
    end
    $finish;
  end

endmodule
