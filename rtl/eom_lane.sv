// Lane partition

module eom_lane
  import eom_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  // monitor port
  input  logic                    mon_valid,
  input  logic [4*SAMPLE_W-1:0]   mon_sample,
  input  logic [7:0]              mon_decision,
  input  logic [1:0]              mon_prior,
  input  logic [TAG_W-1:0]        mon_tag,
  // phase command to the DSP
  output logic [PHASE_W-1:0]      phase_code,
  output logic                    phase_load,
  // control from the top
  input  logic                    ctl_enable,
  input  logic                    ctl_phase_load,
  input  logic [PHASE_W-1:0]      ctl_phase_code,
  input  logic                    ctl_phase_seq,
  input  logic                    ctl_arm,
  input  logic [TAG_W-1:0]        ctl_start_tag,
  input  logic [DWELL_W-1:0]      ctl_dwell_words,
  input  logic                    ctl_bank,
  input  logic                    ctl_stop,
  input  logic [TIMEOUT_W-1:0]    ctl_timeout,
  // status to the top
  output logic                    sts_phase_done,
  output logic [TAG_W-1:0]        sts_phase_tag,
  output logic                    sts_phase_seq,
  output logic                    sts_window_end,
  output logic [LANE_FLAGS_W-1:0] sts_window_flags,
  output logic                    sts_busy,
  output logic                    sts_rx_reset,
  // spills to the top
  output logic                    spill_valid,
  output logic [ROW_W-1:0]        spill_row,
  output logic                    spill_bank,
  output logic [SPILL_W-1:0]      spill_count,
  output logic                    spill_last,
  // test
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  localparam int ENTRY_W = 4 * HIT_W + TAG_W + 2;
  localparam int HALF = N_BINS / 2;

  // clocks
  logic core_root;
  logic core_gated;
  logic core_gate_enable;
  logic rx_root;
  logic rx_gated;
  logic rx_gate_enable;

  // resets and enables
  logic core_rst;
  logic core_link_rst;
  logic rx_side_reset;
  logic rx_link_rst;
  logic rx_half_reset;
  logic enable;
  logic rx_enable;

  // captured control
  logic                    phase_load_in;
  logic [PHASE_W-1:0]      phase_code_in;
  logic                    phase_seq_in;
  logic                    arm;
  logic [TAG_W-1:0]        start_tag;
  logic [DWELL_W-1:0]      dwell_words;
  logic                    bank;
  logic                    stop;
  logic [TIMEOUT_W-1:0]    timeout;

  // phase handshake
  logic                    phase_request;
  logic [PHASE_W-1:0]      phase_code_hold;
  logic                    phase_apply;
  logic                    phase_done_toggle;
  logic [TAG_W-1:0]        applied_tag;
  logic                    phase_done;
  logic                    phase_done_seq;

  // rx data path
  logic                    word_valid;
  logic [4*SAMPLE_W-1:0]   word_sample;
  logic [7:0]              word_decision;
  logic [1:0]              word_prior;
  logic [TAG_W-1:0]        word_tag;
  logic                    hits_valid;
  logic [4*HIT_W-1:0]      rx_hits;
  logic [TAG_W-1:0]        hits_tag;

  // elastic buffer
  logic [FIFO_DEPTH-1:0][ENTRY_W-1:0] storage;
  logic [FIFO_PTR_W-1:0]   write_gray;
  logic [FIFO_PTR_W-1:0]   write_gray_synced;
  logic [FIFO_PTR_W-1:0]   read_gray;
  logic [FIFO_PTR_W-1:0]   read_gray_synced;
  logic                    slot_valid;
  logic [ENTRY_W-1:0]      slot;

  // window and array
  logic [4*HIT_W-1:0]      hits;
  logic                    hits_enable;
  logic                    window_end;
  logic [LANE_FLAGS_W-1:0] window_flags;
  logic                    window_bank;
  logic                    busy;
  logic                    flush_start;
  logic                    flush_done;
  logic [3:0][3:0][7:0]    pattern_lines;
  logic [3:0][3:0][HALF-1:0] bin_lines;
  logic [ROWS-1:0]         take;
  logic [ROWS-1:0][SPILL_W-1:0] values;
  logic [ROWS-1:0]         row_flags;
  logic                    spill_picked;
  logic [ROW_W-1:0]        spill_row_next;
  logic [SPILL_W-1:0]      spill_count_next;
  logic                    spill_last_next;

  // Select the scan clock at both roots
  eom_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  eom_clock_mux u_rx_clock_mux (
    .clk       (rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_root)
  );

  // Gate both branches on the enable or a reset
  assign core_gate_enable = enable | core_rst | core_link_rst;
  assign rx_gate_enable = rx_enable | rx_link_rst;

  eom_clock_gate u_core_gate (
    .clk         (core_root),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gated)
  );

  eom_clock_gate u_rx_gate (
    .clk         (rx_root),
    .enable      (rx_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (rx_gated)
  );

  // Synchronize resets and the enable on the ungated branches
  eom_lane_reset_core u_reset_core (
    .clk           (core_root),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .rx_half_reset (rx_half_reset),
    .core_rst      (core_rst),
    .link_rst      (core_link_rst),
    .rx_side_reset (rx_side_reset)
  );

  eom_lane_reset_rx u_reset_rx (
    .clk             (rx_root),
    .rx_rst_n        (rx_rst_n),
    .core_rst_n      (core_rst_n),
    .core_half_reset (core_link_rst),
    .link_rst        (rx_link_rst),
    .rx_half_reset   (rx_half_reset)
  );

  eom_sync u_enable_sync (
    .clk (rx_root),
    .d   (enable),
    .q   (rx_enable)
  );

  // Capture and launch at the boundary
  eom_lane_ports_core u_ports_core (
    .clk              (core_root),
    .rst              (core_rst),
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
    .enable           (enable),
    .phase_load       (phase_load_in),
    .phase_code       (phase_code_in),
    .phase_seq        (phase_seq_in),
    .arm              (arm),
    .start_tag        (start_tag),
    .dwell_words      (dwell_words),
    .bank             (bank),
    .stop             (stop),
    .timeout          (timeout),
    .phase_done       (phase_done),
    .phase_tag        (applied_tag),
    .phase_done_seq   (phase_done_seq),
    .window_end       (window_end),
    .window_flags     (window_flags),
    .busy             (busy),
    .rx_reset         (rx_side_reset),
    .spill_valid      (spill_picked),
    .spill_row        (spill_row_next),
    .spill_bank       (window_bank),
    .spill_count      (spill_count_next),
    .spill_last       (spill_last_next),
    .sts_phase_done   (sts_phase_done),
    .sts_phase_tag    (sts_phase_tag),
    .sts_phase_seq    (sts_phase_seq),
    .sts_window_end   (sts_window_end),
    .sts_window_flags (sts_window_flags),
    .sts_busy         (sts_busy),
    .sts_rx_reset     (sts_rx_reset),
    .spill_valid_out  (spill_valid),
    .spill_row_out    (spill_row),
    .spill_bank_out   (spill_bank),
    .spill_count_out  (spill_count),
    .spill_last_out   (spill_last)
  );

  eom_lane_ports_rx u_ports_rx (
    .clk           (rx_root),
    .rst           (rx_link_rst),
    .mon_valid     (mon_valid),
    .mon_sample    (mon_sample),
    .mon_decision  (mon_decision),
    .mon_prior     (mon_prior),
    .mon_tag       (mon_tag),
    .word_valid    (word_valid),
    .word_sample   (word_sample),
    .word_decision (word_decision),
    .word_prior    (word_prior),
    .word_tag      (word_tag),
    .enable        (rx_enable),
    .apply         (phase_apply),
    .apply_code    (phase_code_hold),
    .phase_code    (phase_code),
    .phase_load    (phase_load)
  );

  // Cross the phase command
  eom_lane_phase_request u_phase_request (
    .clk        (core_gated),
    .rst        (core_link_rst),
    .load       (phase_load_in),
    .code       (phase_code_in),
    .seq        (phase_seq_in),
    .done       (phase_done_toggle),
    .request    (phase_request),
    .code_hold  (phase_code_hold),
    .phase_done (phase_done),
    .phase_seq  (phase_done_seq)
  );

  eom_lane_phase_apply u_phase_apply (
    .clk         (rx_gated),
    .rst         (rx_link_rst),
    .request     (phase_request),
    .phase_load  (phase_load),
    .word_tag    (word_tag),
    .apply       (phase_apply),
    .done        (phase_done_toggle),
    .applied_tag (applied_tag)
  );

  // Form the hits and write the buffer
  eom_lane_front u_front (
    .clk           (rx_gated),
    .word_valid    (word_valid),
    .word_sample   (word_sample),
    .word_decision (word_decision),
    .word_prior    (word_prior),
    .word_tag      (word_tag),
    .hits_valid    (hits_valid),
    .hits          (rx_hits),
    .hits_tag      (hits_tag)
  );

  eom_lane_buffer_write #(.ENTRY_W(ENTRY_W)) u_buffer_write (
    .clk        (rx_gated),
    .rst        (rx_link_rst),
    .hits_valid (hits_valid),
    .hits       (rx_hits),
    .hits_tag   (hits_tag),
    .read_gray  (read_gray_synced),
    .write_gray (write_gray),
    .storage    (storage)
  );

  // Synchronize the pointers on the ungated branches
  // They keep sampling while the lane is disabled, so a pointer never jumps
  // when the gates open again.
  eom_sync #(.WIDTH(FIFO_PTR_W), .STAGES(SYNC_STAGES)) u_read_pointer_sync (
    .clk (rx_root),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  eom_lane_pointer_sync u_write_pointer_sync (
    .clk         (core_root),
    .rst         (core_link_rst),
    .gray        (write_gray),
    .gray_synced (write_gray_synced)
  );

  // Read the buffer
  eom_lane_buffer_read #(.ENTRY_W(ENTRY_W)) u_buffer_read (
    .clk        (core_gated),
    .rst        (core_link_rst),
    .storage    (storage),
    .write_gray (write_gray_synced),
    .read_gray  (read_gray),
    .slot_valid (slot_valid),
    .slot       (slot)
  );

  // Run the dwell window
  eom_lane_window u_window (
    .clk             (core_gated),
    .rst             (core_rst),
    .slot_valid      (slot_valid),
    .slot_hits       (slot[4*HIT_W-1:0]),
    .slot_tag        (slot[4*HIT_W+TAG_W-1:4*HIT_W]),
    .slot_word_valid (slot[ENTRY_W-2]),
    .slot_dropped    (slot[ENTRY_W-1]),
    .buffer_reset    (rx_side_reset),
    .arm             (arm),
    .start_tag       (start_tag),
    .dwell_words     (dwell_words),
    .bank            (bank),
    .stop            (stop),
    .timeout         (timeout),
    .flush_done      (flush_done),
    .hits            (hits),
    .hits_enable     (hits_enable),
    .window_end      (window_end),
    .window_flags    (window_flags),
    .window_bank     (window_bank),
    .busy            (busy),
    .flush_start     (flush_start)
  );

  // Decode and count the hits
  eom_lane_decode #(.HALF(HALF)) u_decode (
    .clk           (core_gated),
    .hits          (hits),
    .hits_enable   (hits_enable),
    .pattern_lines (pattern_lines),
    .bin_lines     (bin_lines)
  );

  eom_lane_array #(.HALF(HALF)) u_array (
    .clk           (core_gated),
    .rst           (core_rst),
    .pattern_lines (pattern_lines),
    .bin_lines     (bin_lines),
    .take          (take),
    .values        (values),
    .row_flags     (row_flags)
  );

  // Scan the rows for spills
  eom_lane_scanner u_scanner (
    .clk         (core_gated),
    .rst         (core_rst),
    .row_flags   (row_flags),
    .values      (values),
    .flush_start (flush_start),
    .take        (take),
    .spill_valid (spill_picked),
    .spill_row   (spill_row_next),
    .spill_count (spill_count_next),
    .spill_last  (spill_last_next),
    .flush_done  (flush_done)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
