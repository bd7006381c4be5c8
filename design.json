{
 "top": "elara_eom",
 "files": [
  "rtl/eom_pkg.sv",
  "rtl/elara_eom.sv",
  "rtl/eom_apb.sv",
  "rtl/eom_apb_core.sv",
  "rtl/eom_bank_port.sv",
  "rtl/eom_booth_row.sv",
  "rtl/eom_clock_gate.sv",
  "rtl/eom_clock_mux.sv",
  "rtl/eom_compressor_3to2.sv",
  "rtl/eom_compressor_4to2.sv",
  "rtl/eom_divider.sv",
  "rtl/eom_dwell_ctl.sv",
  "rtl/eom_fitter.sv",
  "rtl/eom_fusion.sv",
  "rtl/eom_hist_ram.sv",
  "rtl/eom_lane.sv",
  "rtl/eom_lane_array.sv",
  "rtl/eom_lane_buffer_read.sv",
  "rtl/eom_lane_buffer_write.sv",
  "rtl/eom_lane_counter.sv",
  "rtl/eom_lane_decode.sv",
  "rtl/eom_lane_front.sv",
  "rtl/eom_lane_phase_apply.sv",
  "rtl/eom_lane_phase_request.sv",
  "rtl/eom_lane_pointer_sync.sv",
  "rtl/eom_lane_ports_core.sv",
  "rtl/eom_lane_ports_rx.sv",
  "rtl/eom_lane_reset_core.sv",
  "rtl/eom_lane_reset_rx.sv",
  "rtl/eom_lane_scanner.sv",
  "rtl/eom_lane_window.sv",
  "rtl/eom_log2.sv",
  "rtl/eom_mac.sv",
  "rtl/eom_qtable_exp2.sv",
  "rtl/eom_qtable_inverse.sv",
  "rtl/eom_qtable_log2.sv",
  "rtl/eom_qtable_tail.sv",
  "rtl/eom_regs.sv",
  "rtl/eom_reset_sync.sv",
  "rtl/eom_result_ram.sv",
  "rtl/eom_rmw.sv",
  "rtl/eom_sync.sv",
  "rtl/eom_wallace_tree.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "apb_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "rx_clk0",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "rx_clk1",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "rx_clk2",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "rx_clk3",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "rx_clk4",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "rx_clk5",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "rx_clk6",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "rx_clk7",
   "period_ns": 1.2045,
   "target_ns": 1.2045
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "elara_eom_tb",
  "files": [
   "tb/eom_tb_pkg.sv",
   "tb/eom_tb_fit.sv",
   "tb/eom_tb_bench.sv",
   "tb/eom_tb_monitor.sv",
   "tb/elara_eom_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/*.txt",
   "tests/cases/*.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=accept +workload +seed=1",
   "+test=collide +seed=3",
   "+test=resets +seed=4",
   "+test=rx_resets +seed=5",
   "+test=enables +seed=6",
   "+test=errors +seed=7",
   "+test=fit +seed=8",
   "+test=apb +seed=9",
   "+test=banks +seed=10",
   "+test=arm +seed=11",
   "+test=crossing +seed=12",
   "+test=lane +seed=13"
  ],
  "timescale": "1ps/1fs"
 },
 "spec": "doc/specification.rst",
 "model": "model/eom_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x256",
  "eom_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/elara_eom/setup.tcl",
  "sdc": [
   "constraints/elara_eom.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hits_per_word",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
