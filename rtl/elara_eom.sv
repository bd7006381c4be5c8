// elara-EOM top level

module elara_eom
  import eom_pkg::*;
(
  // core
  input  logic        core_clk,
  input  logic        core_rst_n,

  // APB3
  input  logic        apb_clk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // lanes
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic        mon0_valid,
  input  logic [31:0] mon0_sample,
  input  logic [7:0]  mon0_decision,
  input  logic [1:0]  mon0_prior,
  input  logic [15:0] mon0_tag,
  output logic [4:0]  phase0_code,
  output logic        phase0_load,

  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic        mon1_valid,
  input  logic [31:0] mon1_sample,
  input  logic [7:0]  mon1_decision,
  input  logic [1:0]  mon1_prior,
  input  logic [15:0] mon1_tag,
  output logic [4:0]  phase1_code,
  output logic        phase1_load,

  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic        mon2_valid,
  input  logic [31:0] mon2_sample,
  input  logic [7:0]  mon2_decision,
  input  logic [1:0]  mon2_prior,
  input  logic [15:0] mon2_tag,
  output logic [4:0]  phase2_code,
  output logic        phase2_load,

  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic        mon3_valid,
  input  logic [31:0] mon3_sample,
  input  logic [7:0]  mon3_decision,
  input  logic [1:0]  mon3_prior,
  input  logic [15:0] mon3_tag,
  output logic [4:0]  phase3_code,
  output logic        phase3_load,

  input  logic        rx_clk4,
  input  logic        rx_rst_n4,
  input  logic        mon4_valid,
  input  logic [31:0] mon4_sample,
  input  logic [7:0]  mon4_decision,
  input  logic [1:0]  mon4_prior,
  input  logic [15:0] mon4_tag,
  output logic [4:0]  phase4_code,
  output logic        phase4_load,

  input  logic        rx_clk5,
  input  logic        rx_rst_n5,
  input  logic        mon5_valid,
  input  logic [31:0] mon5_sample,
  input  logic [7:0]  mon5_decision,
  input  logic [1:0]  mon5_prior,
  input  logic [15:0] mon5_tag,
  output logic [4:0]  phase5_code,
  output logic        phase5_load,

  input  logic        rx_clk6,
  input  logic        rx_rst_n6,
  input  logic        mon6_valid,
  input  logic [31:0] mon6_sample,
  input  logic [7:0]  mon6_decision,
  input  logic [1:0]  mon6_prior,
  input  logic [15:0] mon6_tag,
  output logic [4:0]  phase6_code,
  output logic        phase6_load,

  input  logic        rx_clk7,
  input  logic        rx_rst_n7,
  input  logic        mon7_valid,
  input  logic [31:0] mon7_sample,
  input  logic [7:0]  mon7_decision,
  input  logic [1:0]  mon7_prior,
  input  logic [15:0] mon7_tag,
  output logic [4:0]  phase7_code,
  output logic        phase7_load,
  // test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int FAR_LANE = 5;
  localparam int CTL_WIDE_W = PHASE_W + TAG_W + DWELL_W + 1 + TIMEOUT_W;
  localparam int STS_W = 1 + TAG_W + 1 + 1 + LANE_FLAGS_W + 1;
  localparam int SPILL_BUS_W = 1 + ROW_W + 1 + SPILL_W + 1;
  localparam int RST_DWELL = N_LANES;
  localparam int RST_REGS = N_LANES + 1;
  localparam int RST_FITTER = N_LANES + 2;
  localparam int RST_PATHS = N_LANES + 3;
  localparam int RESET_TREE_W = N_LANES + 4;

  // port buses
  logic [N_LANES-1:0]              rx_clk;
  logic [N_LANES-1:0]              rx_rst_n;
  logic [N_LANES-1:0]              mon_valid;
  logic [N_LANES*32-1:0]           mon_sample;
  logic [N_LANES*8-1:0]            mon_decision;
  logic [N_LANES*2-1:0]            mon_prior;
  logic [N_LANES*TAG_W-1:0]        mon_tag;
  logic [N_LANES*PHASE_W-1:0]      phase_code;
  logic [N_LANES-1:0]              phase_load;

  assign rx_clk = {rx_clk7, rx_clk6, rx_clk5, rx_clk4,
      rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4,
      rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign mon_valid = {mon7_valid, mon6_valid, mon5_valid, mon4_valid,
      mon3_valid, mon2_valid, mon1_valid, mon0_valid};
  assign mon_sample = {mon7_sample, mon6_sample, mon5_sample, mon4_sample,
      mon3_sample, mon2_sample, mon1_sample, mon0_sample};
  assign mon_decision = {mon7_decision, mon6_decision, mon5_decision, mon4_decision,
      mon3_decision, mon2_decision, mon1_decision, mon0_decision};
  assign mon_prior = {mon7_prior, mon6_prior, mon5_prior, mon4_prior,
      mon3_prior, mon2_prior, mon1_prior, mon0_prior};
  assign mon_tag = {mon7_tag, mon6_tag, mon5_tag, mon4_tag,
      mon3_tag, mon2_tag, mon1_tag, mon0_tag};
  assign {phase7_code, phase6_code, phase5_code, phase4_code,
      phase3_code, phase2_code, phase1_code, phase0_code} = phase_code;
  assign {phase7_load, phase6_load, phase5_load, phase4_load,
      phase3_load, phase2_load, phase1_load, phase0_load} = phase_load;

  // clock roots and resets
  logic                            core_root;
  logic                            apb_root;
  logic                            core_rst_root;
  logic [RESET_TREE_W-1:0]         core_rst_tree;
  logic                            apb_rst;

  eom_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  eom_clock_mux u_apb_clock_mux (
    .clk       (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_root)
  );

  eom_reset_sync u_core_reset (
    .clk   (core_root),
    .rst_n (core_rst_n),
    .rst   (core_rst_root)
  );

  eom_reset_sync u_apb_reset (
    .clk   (apb_root),
    .rst_n (apb_presetn),
    .rst   (apb_rst)
  );

  // One tree register per unit, placed beside it.
  always_ff @(posedge core_root) begin
    core_rst_tree <= {RESET_TREE_W{core_rst_root}};
  end

  // lane control, from dwell control
  logic [N_LANES-1:0]              ctl_enable;
  logic [N_LANES-1:0]              ctl_phase_load;
  logic [PHASE_W-1:0]              ctl_phase_code;
  logic [N_LANES-1:0]              ctl_phase_seq;
  logic [N_LANES-1:0]              ctl_arm;
  logic [TAG_W-1:0]                ctl_start_tag;
  logic [DWELL_W-1:0]              ctl_dwell_words;
  logic                            ctl_bank;
  logic [N_LANES-1:0]              ctl_stop;
  logic [TIMEOUT_W-1:0]            ctl_timeout;

  // lane control, at the lane ports
  logic [N_LANES-1:0]              lane_enable_out;
  logic [N_LANES-1:0]              lane_phase_load;
  logic [N_LANES*PHASE_W-1:0]      lane_phase_code;
  logic [N_LANES-1:0]              lane_phase_seq;
  logic [N_LANES-1:0]              lane_arm;
  logic [N_LANES*TAG_W-1:0]        lane_start_tag;
  logic [N_LANES*DWELL_W-1:0]      lane_dwell_words;
  logic [N_LANES-1:0]              lane_bank;
  logic [N_LANES-1:0]              lane_stop;
  logic [N_LANES*TIMEOUT_W-1:0]    lane_timeout;

  // lane status, at the lane ports
  logic [N_LANES-1:0]              lane_phase_done;
  logic [N_LANES*TAG_W-1:0]        lane_phase_tag;
  logic [N_LANES-1:0]              lane_phase_done_seq;
  logic [N_LANES-1:0]              lane_window_end;
  logic [N_LANES*LANE_FLAGS_W-1:0] lane_window_flags;
  logic [N_LANES-1:0]              lane_rx_reset;
  logic [N_LANES-1:0]              lane_spill_valid;
  logic [N_LANES*ROW_W-1:0]        lane_spill_row;
  logic [N_LANES-1:0]              lane_spill_bank;
  logic [N_LANES*SPILL_W-1:0]      lane_spill_count;
  logic [N_LANES-1:0]              lane_spill_last;

  // lane status, aligned
  logic [N_LANES-1:0]              sts_phase_done;
  logic [N_LANES*TAG_W-1:0]        sts_phase_tag;
  logic [N_LANES-1:0]              sts_phase_seq;
  logic [N_LANES-1:0]              sts_window_end;
  logic [N_LANES*LANE_FLAGS_W-1:0] sts_window_flags;
  logic [N_LANES-1:0]              sts_rx_reset;
  logic [N_LANES-1:0]              spill_valid;
  logic [N_LANES*ROW_W-1:0]        spill_row;
  logic [N_LANES-1:0]              spill_bank;
  logic [N_LANES*SPILL_W-1:0]      spill_count;
  logic [N_LANES-1:0]              spill_last;

  // lane partitions
  eom_lane u_lane [N_LANES-1:0] (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .mon_valid        (mon_valid),
    .mon_sample       (mon_sample),
    .mon_decision     (mon_decision),
    .mon_prior        (mon_prior),
    .mon_tag          (mon_tag),
    .phase_code       (phase_code),
    .phase_load       (phase_load),
    .ctl_enable       (lane_enable_out),
    .ctl_phase_load   (lane_phase_load),
    .ctl_phase_code   (lane_phase_code),
    .ctl_phase_seq    (lane_phase_seq),
    .ctl_arm          (lane_arm),
    .ctl_start_tag    (lane_start_tag),
    .ctl_dwell_words  (lane_dwell_words),
    .ctl_bank         (lane_bank),
    .ctl_stop         (lane_stop),
    .ctl_timeout      (lane_timeout),
    .sts_phase_done   (lane_phase_done),
    .sts_phase_tag    (lane_phase_tag),
    .sts_phase_seq    (lane_phase_done_seq),
    .sts_window_end   (lane_window_end),
    .sts_window_flags (lane_window_flags),
    .sts_busy         (),
    .sts_rx_reset     (lane_rx_reset),
    .spill_valid      (lane_spill_valid),
    .spill_row        (lane_spill_row),
    .spill_bank       (lane_spill_bank),
    .spill_count      (lane_spill_count),
    .spill_last       (lane_spill_last),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[N_LANES*LANE_CHAINS-1:0]),
    .scan_out         (scan_out[N_LANES*LANE_CHAINS-1:0])
  );

  // Chains of the top's own flip-flops are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:N_LANES*LANE_CHAINS] = '0;

  // Lanes 5 to 7 sit farthest from the memories, so their control and status pass one more register.
  logic [N_LANES-1:FAR_LANE]       far_enable;
  logic [CTL_WIDE_W-1:0]           far_wide;

  always_ff @(posedge core_root) begin
    if (core_rst_tree[RST_DWELL]) begin
      far_enable <= '0;
    end else begin
      far_enable <= ctl_enable[N_LANES-1:FAR_LANE];
    end
  end

  always_ff @(posedge core_root) begin
    far_wide <= {ctl_phase_code, ctl_start_tag, ctl_dwell_words, ctl_bank, ctl_timeout};
  end

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    if (lane < FAR_LANE) begin : g_near
      assign lane_enable_out[lane] = ctl_enable[lane];
      assign lane_phase_load[lane] = ctl_phase_load[lane];
      assign lane_phase_seq[lane] = ctl_phase_seq[lane];
      assign lane_arm[lane] = ctl_arm[lane];
      assign lane_stop[lane] = ctl_stop[lane];
      assign {lane_phase_code[PHASE_W*lane +: PHASE_W],
              lane_start_tag[TAG_W*lane +: TAG_W],
              lane_dwell_words[DWELL_W*lane +: DWELL_W],
              lane_bank[lane],
              lane_timeout[TIMEOUT_W*lane +: TIMEOUT_W]} =
        {ctl_phase_code, ctl_start_tag, ctl_dwell_words, ctl_bank, ctl_timeout};

      assign {sts_phase_done[lane],
              sts_phase_tag[TAG_W*lane +: TAG_W],
              sts_phase_seq[lane],
              sts_window_end[lane],
              sts_window_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W],
              sts_rx_reset[lane]} =
        {lane_phase_done[lane],
         lane_phase_tag[TAG_W*lane +: TAG_W],
         lane_phase_done_seq[lane],
         lane_window_end[lane],
         lane_window_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W],
         lane_rx_reset[lane]};

      assign {spill_valid[lane],
              spill_row[ROW_W*lane +: ROW_W],
              spill_bank[lane],
              spill_count[SPILL_W*lane +: SPILL_W],
              spill_last[lane]} =
        {lane_spill_valid[lane] & ctl_enable[lane],
         lane_spill_row[ROW_W*lane +: ROW_W],
         lane_spill_bank[lane],
         lane_spill_count[SPILL_W*lane +: SPILL_W],
         lane_spill_last[lane]};
    end else begin : g_far
      logic [2:0]             pulse_out;
      logic                   seq_out;
      logic [STS_W-1:0]       status_in;
      logic [SPILL_BUS_W-1:0] spill_in;

      always_ff @(posedge core_root) begin
        if (core_rst_tree[lane]) begin
          pulse_out <= '0;
        end else begin
          pulse_out <= {ctl_phase_load[lane], ctl_arm[lane], ctl_stop[lane]};
        end
      end

      always_ff @(posedge core_root) begin
        seq_out <= ctl_phase_seq[lane];
        status_in <= {lane_phase_done[lane],
                      lane_phase_tag[TAG_W*lane +: TAG_W],
                      lane_phase_done_seq[lane],
                      lane_window_end[lane],
                      lane_window_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W],
                      lane_rx_reset[lane]};
        spill_in <= {lane_spill_valid[lane] & ctl_enable[lane],
                     lane_spill_row[ROW_W*lane +: ROW_W],
                     lane_spill_bank[lane],
                     lane_spill_count[SPILL_W*lane +: SPILL_W],
                     lane_spill_last[lane]};
      end

      assign lane_enable_out[lane] = far_enable[lane];
      assign {lane_phase_load[lane], lane_arm[lane], lane_stop[lane]} = pulse_out;
      assign lane_phase_seq[lane] = seq_out;
      assign {lane_phase_code[PHASE_W*lane +: PHASE_W],
              lane_start_tag[TAG_W*lane +: TAG_W],
              lane_dwell_words[DWELL_W*lane +: DWELL_W],
              lane_bank[lane],
              lane_timeout[TIMEOUT_W*lane +: TIMEOUT_W]} = far_wide;

      assign {sts_phase_done[lane],
              sts_phase_tag[TAG_W*lane +: TAG_W],
              sts_phase_seq[lane],
              sts_window_end[lane],
              sts_window_flags[LANE_FLAGS_W*lane +: LANE_FLAGS_W],
              sts_rx_reset[lane]} = status_in;

      assign {spill_valid[lane],
              spill_row[ROW_W*lane +: ROW_W],
              spill_bank[lane],
              spill_count[SPILL_W*lane +: SPILL_W],
              spill_last[lane]} = spill_in;
    end
  end

  // dwell control
  logic                            start;
  logic                            abort;
  logic                            hold;
  logic [N_LANES-1:0]              lane_enable;
  logic [PHASE_W-1:0]              phase_first;
  logic [PHASE_W-1:0]              phase_last;
  logic [DWELL_W-1:0]              dwell_words;
  logic [TAG_W-1:0]                settle_words;
  logic [TIMEOUT_W-1:0]            timeout;
  logic [63:0]                     ber_target_register;
  logic [N_LANES-1:0]              lane_clearing;
  logic                            clearing;
  logic [N_LANES-1:0]              drained;
  logic                            accumulation_bank;
  logic                            fit_bank;
  logic                            fit_start;
  logic [PHASE_W-1:0]              fit_phase;
  logic [N_LANES-1:0]              fit_lanes;
  logic [N_LANES*LANE_FLAGS_W-1:0] fit_flags;
  logic [63:0]                     ber_target;
  logic                            fit_done;
  logic                            busy;
  logic                            done;
  logic                            fault;
  logic                            held;
  logic [PHASE_W-1:0]              phase;
  logic [N_LANES*LANE_FLAGS_W-1:0] lane_flags_set;

  assign clearing = |lane_clearing;
  assign fit_bank = ~accumulation_bank;

  eom_dwell_ctl u_dwell (
    .clk              (core_root),
    .rst              (core_rst_tree[RST_DWELL]),
    .start            (start),
    .abort            (abort),
    .hold             (hold),
    .lane_enable      (lane_enable),
    .phase_first      (phase_first),
    .phase_last       (phase_last),
    .dwell_words      (dwell_words),
    .settle_words     (settle_words),
    .timeout          (timeout),
    .ber_target_in    (ber_target_register),
    .clearing         (clearing),
    .sts_phase_done   (sts_phase_done),
    .sts_phase_tag    (sts_phase_tag),
    .sts_phase_seq    (sts_phase_seq),
    .sts_window_end   (sts_window_end),
    .sts_window_flags (sts_window_flags),
    .sts_rx_reset     (sts_rx_reset),
    .drained          (drained),
    .ctl_enable       (ctl_enable),
    .ctl_phase_load   (ctl_phase_load),
    .ctl_phase_code   (ctl_phase_code),
    .ctl_phase_seq    (ctl_phase_seq),
    .ctl_arm          (ctl_arm),
    .ctl_start_tag    (ctl_start_tag),
    .ctl_dwell_words  (ctl_dwell_words),
    .ctl_bank         (ctl_bank),
    .ctl_stop         (ctl_stop),
    .ctl_timeout      (ctl_timeout),
    .accumulation_bank(accumulation_bank),
    .fit_start        (fit_start),
    .fit_phase        (fit_phase),
    .fit_lanes        (fit_lanes),
    .fit_flags        (fit_flags),
    .ber_target       (ber_target),
    .fit_done         (fit_done),
    .busy             (busy),
    .done             (done),
    .fault            (fault),
    .held             (held),
    .phase            (phase),
    .lane_flags_set   (lane_flags_set)
  );

  // fitter
  logic                            hist_req;
  logic                            hist_write;
  logic [2:0]                      hist_lane;
  logic [ROW_W-1:0]                hist_row;
  logic                            hist_rvalid;
  logic [HIST_ROW_W-1:0]           hist_rdata;
  logic                            result_req;
  logic [ROW_W-1:0]                result_row;
  logic [RESULT_ROW_W-1:0]         result_data;

  eom_fitter u_fitter (
    .clk          (core_root),
    .rst          (core_rst_tree[RST_FITTER]),
    .start        (fit_start),
    .start_bank   (fit_bank),
    .start_phase  (fit_phase),
    .start_lanes  (fit_lanes),
    .start_flags  (fit_flags),
    .ber_target   (ber_target),
    .done         (fit_done),
    .hist_req     (hist_req),
    .hist_write   (hist_write),
    .hist_lane    (hist_lane),
    .hist_row     (hist_row),
    .hist_grant   (hist_req),
    .hist_rvalid  (hist_rvalid),
    .hist_rdata   (hist_rdata),
    .result_req   (result_req),
    .result_row   (result_row),
    .result_data  (result_data),
    .result_grant (result_req)
  );

  // Register the fitter's bank requests once, since the banks span the arm.
  logic                            fit_access;
  logic                            fit_write;
  logic [2:0]                      fit_lane;
  logic [ROW_W-1:0]                fit_row;
  logic                            fit_read_returning;
  logic [2:0]                      fit_read_lane;

  always_ff @(posedge core_root) begin
    if (core_rst_tree[RST_PATHS]) begin
      fit_access <= 1'b0;
      fit_read_returning <= 1'b0;
      hist_rvalid <= 1'b0;
    end else begin
      fit_access <= hist_req;
      fit_read_returning <= fit_access & ~fit_write;
      hist_rvalid <= fit_read_returning;
    end
  end

  always_ff @(posedge core_root) begin
    fit_write <= hist_write;
    fit_lane <= hist_lane;
    fit_row <= hist_row;
    fit_read_lane <= fit_lane;
  end

  // histogram banks
  logic [N_LANES*HIST_ROW_W-1:0]   bank_read_0;
  logic [N_LANES*HIST_ROW_W-1:0]   bank_read_1;
  logic [2*N_LANES-1:0]            apb_hist_taken;
  logic                            hist_read;
  logic [2:0]                      hist_read_lane;
  logic                            hist_read_bank;
  logic [ROW_W-1:0]                hist_read_row;
  logic                            hist_read_taken;
  logic                            hist_read_valid;
  logic [HIST_ROW_W-1:0]           hist_read_data;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : u_hist_bank
    logic                  rmw_access;
    logic                  rmw_write;
    logic                  rmw_bank;
    logic [ROW_W-1:0]      rmw_row;
    logic [HIST_ROW_W-1:0] rmw_data;
    logic [1:0]            enable;
    logic [1:0]            write;
    logic [2*ROW_W-1:0]    row;
    logic [2*HIST_ROW_W-1:0] write_data;
    logic [2*HIST_ROW_W-1:0] read_data;

    assign bank_read_0[HIST_ROW_W*lane +: HIST_ROW_W] = read_data[0 +: HIST_ROW_W];
    assign bank_read_1[HIST_ROW_W*lane +: HIST_ROW_W] = read_data[HIST_ROW_W +: HIST_ROW_W];

    eom_rmw u_rmw (
      .clk          (core_root),
      .rst          (core_rst_tree[lane]),
      .spill_valid  (spill_valid[lane]),
      .spill_row    (spill_row[ROW_W*lane +: ROW_W]),
      .spill_bank   (spill_bank[lane]),
      .spill_count  (spill_count[SPILL_W*lane +: SPILL_W]),
      .spill_last   (spill_last[lane]),
      .clearing     (lane_clearing[lane]),
      .access       (rmw_access),
      .access_write (rmw_write),
      .access_bank  (rmw_bank),
      .access_row   (rmw_row),
      .write_data   (rmw_data),
      .read_data_0  (read_data[0 +: HIST_ROW_W]),
      .read_data_1  (read_data[HIST_ROW_W +: HIST_ROW_W]),
      .drained      (drained[lane])
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      eom_bank_port #(.BANK(1'(bank))) u_port (
        .clk               (core_root),
        .rst               (core_rst_tree[lane]),
        .accumulation_bank (accumulation_bank),
        .clear             (lane_clearing[lane]),
        .rmw_access        (rmw_access),
        .rmw_write         (rmw_write),
        .rmw_bank          (rmw_bank),
        .rmw_row           (rmw_row),
        .rmw_data          (rmw_data),
        .fit_access        (fit_access & (fit_lane == 3'(lane))),
        .fit_write         (fit_write),
        .fit_row           (fit_row),
        .apb_request       (hist_read & (hist_read_lane == 3'(lane)) & (hist_read_bank == 1'(bank))),
        .apb_row           (hist_read_row),
        .apb_taken         (apb_hist_taken[2*lane + bank]),
        .enable            (enable[bank]),
        .write             (write[bank]),
        .row               (row[ROW_W*bank +: ROW_W]),
        .write_data        (write_data[HIST_ROW_W*bank +: HIST_ROW_W])
      );
    end

    eom_hist_ram u_bank [1:0] (
      .clk        (core_root),
      .scan_mode  (scan_mode),
      .enable     (enable),
      .write      (write),
      .row        (row),
      .write_data (write_data),
      .read_data  (read_data)
    );
  end

  // fitter read data
  always_ff @(posedge core_root) begin
    if (fit_bank) begin
      hist_rdata <= bank_read_1[HIST_ROW_W*fit_read_lane +: HIST_ROW_W];
    end else begin
      hist_rdata <= bank_read_0[HIST_ROW_W*fit_read_lane +: HIST_ROW_W];
    end
  end

  // APB histogram reads
  always_ff @(posedge core_root) begin
    if (core_rst_tree[RST_PATHS]) begin
      hist_read_taken <= 1'b0;
      hist_read_valid <= 1'b0;
    end else begin
      hist_read_taken <= |apb_hist_taken;
      hist_read_valid <= hist_read_taken;
    end
  end

  always_ff @(posedge core_root) begin
    if (hist_read_taken) begin
      if (hist_read_bank) begin
        hist_read_data <= bank_read_1[HIST_ROW_W*hist_read_lane +: HIST_ROW_W];
      end else begin
        hist_read_data <= bank_read_0[HIST_ROW_W*hist_read_lane +: HIST_ROW_W];
      end
    end
  end

  // result table
  logic                            result_read;
  logic [ROW_W-1:0]                result_read_row;
  logic                            result_read_taken;
  logic [RESULT_ROW_W-1:0]         result_read_data;

  assign result_read_taken = result_read & ~result_req;

  eom_result_ram u_result_table (
    .clk        (core_root),
    .scan_mode  (scan_mode),
    .enable     (result_req | result_read),
    .write      (result_req),
    .row        (result_req ? result_row : result_read_row),
    .write_data (result_data),
    .read_data  (result_read_data)
  );

  // registers
  logic                            access_rst;
  logic                            access_valid;
  logic                            access_write;
  logic [15:2]                     access_addr;
  logic [31:0]                     access_wdata;
  logic                            response_valid;
  logic [31:0]                     response_data;
  logic                            core_irq;

  eom_regs u_regs (
    .clk               (core_root),
    .rst               (core_rst_tree[RST_REGS]),
    .access_rst        (access_rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .start             (start),
    .abort             (abort),
    .hold              (hold),
    .lane_enable       (lane_enable),
    .phase_first       (phase_first),
    .phase_last        (phase_last),
    .dwell_words       (dwell_words),
    .settle_words      (settle_words),
    .timeout           (timeout),
    .ber_target        (ber_target_register),
    .busy              (busy),
    .done_set          (done),
    .fault_set         (fault),
    .clearing          (clearing),
    .held              (held),
    .fit_bank          (fit_bank),
    .phase             (phase),
    .lane_flags_set    (lane_flags_set),
    .rx_reset          (sts_rx_reset),
    .irq               (core_irq),
    .result_write      (result_req),
    .result_row        (result_row),
    .result_read       (result_read),
    .result_read_row   (result_read_row),
    .result_read_taken (result_read_taken),
    .result_read_data  (result_read_data),
    .hist_read         (hist_read),
    .hist_read_lane    (hist_read_lane),
    .hist_read_bank    (hist_read_bank),
    .hist_read_row     (hist_read_row),
    .hist_read_taken   (hist_read_taken),
    .hist_read_valid   (hist_read_valid),
    .hist_read_data    (hist_read_data)
  );

  // APB crossing
  logic                            request_toggle;
  logic                            request_write;
  logic [15:2]                     request_addr;
  logic [31:0]                     request_wdata;
  logic                            acknowledge_toggle;

  eom_apb_core u_apb_core (
    .clk                (core_root),
    .rst                (core_rst_tree[RST_REGS]),
    .apb_rst            (apb_rst),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .half_rst           (access_rst),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .response_valid     (response_valid)
  );

  eom_apb u_apb (
    .clk                (apb_root),
    .rst                (apb_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .core_half_rst      (access_rst),
    .core_irq           (core_irq),
    .irq                (irq)
  );

endmodule
