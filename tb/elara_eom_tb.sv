// elara-EOM top-level testbench

module elara_eom_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eom_pkg::*;
  import eom_tb_pkg::*;
  import eom_tb_bench::*;

  // clocks, resets and ports
  logic core_clk;
  logic apb_clk;
  logic scan_clk;
  logic core_rst_n;
  logic apb_presetn;
  logic [N_LANES-1:0] rx_clk;
  logic [N_LANES-1:0] rx_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [N_LANES-1:0] mon_valid;
  logic [31:0] mon_sample [N_LANES];
  logic [7:0] mon_decision [N_LANES];
  logic [1:0] mon_prior [N_LANES];
  logic [15:0] mon_tag [N_LANES];
  logic [4:0] phase_code [N_LANES];
  logic [N_LANES-1:0] phase_load;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // design
  elara_eom dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .mon0_valid(mon_valid[0]),
    .mon0_sample(mon_sample[0]),
    .mon0_decision(mon_decision[0]),
    .mon0_prior(mon_prior[0]),
    .mon0_tag(mon_tag[0]),
    .phase0_code(phase_code[0]),
    .phase0_load(phase_load[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .mon1_valid(mon_valid[1]),
    .mon1_sample(mon_sample[1]),
    .mon1_decision(mon_decision[1]),
    .mon1_prior(mon_prior[1]),
    .mon1_tag(mon_tag[1]),
    .phase1_code(phase_code[1]),
    .phase1_load(phase_load[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .mon2_valid(mon_valid[2]),
    .mon2_sample(mon_sample[2]),
    .mon2_decision(mon_decision[2]),
    .mon2_prior(mon_prior[2]),
    .mon2_tag(mon_tag[2]),
    .phase2_code(phase_code[2]),
    .phase2_load(phase_load[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .mon3_valid(mon_valid[3]),
    .mon3_sample(mon_sample[3]),
    .mon3_decision(mon_decision[3]),
    .mon3_prior(mon_prior[3]),
    .mon3_tag(mon_tag[3]),
    .phase3_code(phase_code[3]),
    .phase3_load(phase_load[3]),
    .rx_clk4(rx_clk[4]),
    .rx_rst_n4(rx_rst_n[4]),
    .mon4_valid(mon_valid[4]),
    .mon4_sample(mon_sample[4]),
    .mon4_decision(mon_decision[4]),
    .mon4_prior(mon_prior[4]),
    .mon4_tag(mon_tag[4]),
    .phase4_code(phase_code[4]),
    .phase4_load(phase_load[4]),
    .rx_clk5(rx_clk[5]),
    .rx_rst_n5(rx_rst_n[5]),
    .mon5_valid(mon_valid[5]),
    .mon5_sample(mon_sample[5]),
    .mon5_decision(mon_decision[5]),
    .mon5_prior(mon_prior[5]),
    .mon5_tag(mon_tag[5]),
    .phase5_code(phase_code[5]),
    .phase5_load(phase_load[5]),
    .rx_clk6(rx_clk[6]),
    .rx_rst_n6(rx_rst_n[6]),
    .mon6_valid(mon_valid[6]),
    .mon6_sample(mon_sample[6]),
    .mon6_decision(mon_decision[6]),
    .mon6_prior(mon_prior[6]),
    .mon6_tag(mon_tag[6]),
    .phase6_code(phase_code[6]),
    .phase6_load(phase_load[6]),
    .rx_clk7(rx_clk[7]),
    .rx_rst_n7(rx_rst_n[7]),
    .mon7_valid(mon_valid[7]),
    .mon7_sample(mon_sample[7]),
    .mon7_decision(mon_decision[7]),
    .mon7_prior(mon_prior[7]),
    .mon7_tag(mon_tag[7]),
    .phase7_code(phase_code[7]),
    .phase7_load(phase_load[7]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // lane monitors
  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    eom_tb_monitor #(.LANE(i)) u_monitor (
      .rx_clk(rx_clk[i]),
      .mon_valid(mon_valid[i]),
      .mon_sample(mon_sample[i]),
      .mon_decision(mon_decision[i]),
      .mon_prior(mon_prior[i]),
      .mon_tag(mon_tag[i]),
      .rx_rst_n(rx_rst_n[i]),
      .core_rst_n(core_rst_n),
      .phase_code(phase_code[i]),
      .phase_load(phase_load[i])
    );
  end

  // APB requester

  // The APB period in use: the bench's, but never below +apb_ns.
  function automatic realtime apb_now();
    return (apb_period < apb_floor) ? apb_floor : apb_period;
  endfunction

  // Inputs change a fifth of a period after each edge, 1 ns at 5 ns.
  function automatic realtime drive_delay();
    return apb_now() / 5.0;
  endfunction
  localparam int APB_WAIT_LIMIT = 400;

  realtime apb_aligned_time;

  initial begin : apb_idle_bus
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_transfers = 0;
    apb_wait_cycles = 0;
    apb_aligned_time = -1.0;
  end

  // Run one transfer. With back_to_back set and the last transfer just ended,
  // the setup phase follows at once, as APB3 allows; otherwise the bus idles
  // for at least one cycle. A transfer cut by apb_presetn returns completed 0.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error, output bit completed,
                             input bit back_to_back = 1'b0);
    int waits;
    if (!(back_to_back && $realtime - apb_aligned_time < drive_delay())) begin
      @(posedge apb_clk);
      #(drive_delay());
    end
    rdata = 'x;
    error = 1'b0;
    completed = 1'b0;

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'hDEAD_BEEF;
    @(posedge apb_clk);
    #(drive_delay());

    // access phase, completed on the edge after pready is seen
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_presetn !== 1'b1) break;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        break;
      end
      if (apb_pready !== 1'b0) begin
        report_error($sformatf("apb_pready unknown in a transfer to 0x%04h", address));
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        report_error($sformatf("APB transfer to 0x%04h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #(drive_delay());
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed) begin
      apb_transfers++;
      apb_wait_cycles += waits;
    end
    apb_aligned_time = $realtime;
  endtask

  // Serve the requests of the test tasks one at a time. The server is a
  // process of its own because the simulator can't compile clock waits in
  // tasks that it keeps out of line. A request may also pulse apb_presetn a
  // given number of APB cycles into its transfer, or core_rst_n a given time
  // after an APB edge one cycle before the edge that starts the transfer.
  realtime core_reset_at;

  initial begin : apb_server
    apb_request = 1'b0;
    apb_request_reset_cycle = -1;
    apb_request_core_reset_at = -1.0;
    core_reset_busy = 1'b0;
    forever begin
      if (!apb_request) begin
        @(posedge apb_clk);
        #(drive_delay());
      end else begin
        if (apb_request_core_reset_at >= 0.0) begin
          core_reset_at = apb_request_core_reset_at;
          apb_request_core_reset_at = -1.0;
          core_reset_busy = 1'b1;
          fork
            begin
              @(posedge apb_clk);
              #(core_reset_at);
              core_rst_value = 1'b0;
              #(40.0);
              core_rst_value = 1'b1;
              core_reset_busy = 1'b0;
            end
          join_none
          @(posedge apb_clk);
          #(0.1);
        end
        if (apb_request_reset_cycle >= 0) begin
          fork
            apb_transfer(apb_request_write, apb_request_address, apb_request_wdata, apb_reply_rdata, apb_reply_error,
                         apb_reply_completed, apb_request_back_to_back);
            begin
              repeat (apb_request_reset_cycle) @(posedge apb_clk);
              #(1.5);
              apb_rst_value = 1'b0;
              #(40.0);
              apb_rst_value = 1'b1;
            end
          join
          apb_request_reset_cycle = -1;
        end else begin
          apb_transfer(apb_request_write, apb_request_address, apb_request_wdata, apb_reply_rdata, apb_reply_error,
                       apb_reply_completed, apb_request_back_to_back);
        end
        apb_request = 1'b0;
        #(0.2);
      end
    end
  end

  // protocol checks
  always @(negedge apb_clk) begin
    if (checks_on && apb_presetn === 1'b1) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        report_error("apb_pready or apb_pslverr unknown out of reset");
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && !apb_pslverr && $isunknown(apb_prdata)) begin
        if (!(apb_paddr >= 16'h2000 && apb_paddr < 16'h4000)) begin
          report_error($sformatf("apb_prdata unknown on a read of 0x%04h", apb_paddr));
        end
      end
    end
  end

  // Clocks

  // Keep each clock's edges on its exact grid, so that the average period is
  // exact at 1 ps resolution. apb_period may change between transfers.
  initial begin : core_clock
    realtime edge_time;
    core_clk = 1'b0;
    wait (clocks_ready);
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    realtime edge_time;
    apb_clk = 1'b0;
    wait (clocks_ready);
    edge_time = 0.13;
    forever begin
      edge_time += apb_now() / 2.0;
      #(edge_time - $realtime);
      apb_clk = ~apb_clk;
    end
  end

  initial begin : scan_clock
    realtime edge_time;
    scan_clk = 1'b0;
    wait (clocks_ready);
    edge_time = 0.29;
    forever begin
      edge_time += scan_period / 2.0;
      #(edge_time - $realtime);
      scan_clk = ~scan_clk;
    end
  end

  // Watchdog

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    report_error($sformatf("watchdog: run %s still going at %0t", test_name, $realtime));
    bench::finish_run();
  end

  always @(error_count) begin
    if (error_count >= error_limit) begin
      $display("%t too many errors, stopping", $realtime);
      bench::finish_run();
    end
  end

  // Resets, mirrors and test mode

  assign core_rst_n = core_rst_value;
  assign apb_presetn = apb_rst_value;
  assign rx_rst_n = rx_rst_value;
  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  always @* begin
    irq_now = irq;
    apb_pready_now = apb_pready;
    apb_pslverr_now = apb_pslverr;
    phase_load_now = phase_load;
    for (int lane = 0; lane < N_LANES; lane++) begin
      phase_code_now[lane] = phase_code[lane];
    end
  end

  // Judge the design's own assertions only once every reset has acted, since
  // its reset trees are registers that start from any value, and not while a
  // test breaks the clock ratio on purpose.
  initial begin
    $assertoff;
    forever begin
      wait (assertions_wanted);
      $asserton;
      wait (!assertions_wanted);
      $assertoff;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "accept";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("apb_ns=%f", apb_floor)) apb_floor = 0.0;
    watchdog_ns = 2.0e5;
    void'($urandom(seed));
    bench::run();
  end

endmodule
