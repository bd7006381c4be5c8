name,figure,value
elara_eom,bench_dwell_end_ns,1868.2
elara_eom,bench_dwell_start_ns,634.7
elara_eom,bench_hits_per_word,4
elara_eom,cell_area_um2,9501.2
elara_eom,core_area_um2,211137
elara_eom,die_area_um2,215775
elara_eom,excepted_endpoints,1617
elara_eom,exceptions,18
elara_eom,hold_slack_ns,0.023756
elara_eom,max_delays_ns,0.6
elara_eom,period_ns,0.709
elara_eom,power_mw,311.04
elara_eom,setup_slack_ns,0.021387
elara_eom,synth_cells,37593
elara_eom,timed_endpoints,41296
elara_eom,wire_length_um,1.04631e+06
eom_lane,bench_dwell_end_ns,1868.2
eom_lane,bench_dwell_start_ns,634.7
eom_lane,bench_hits_per_word,4
eom_lane,cell_area_um2,6451.5
eom_lane,core_area_um2,10651.7
eom_lane,die_area_um2,11105.3
eom_lane,excepted_endpoints,392
eom_lane,exceptions,20
eom_lane,hold_slack_ns,0.012892
eom_lane,max_delays_ns,0.6
eom_lane,period_ns,0.709
eom_lane,power_mw,20.8883
eom_lane,setup_slack_ns,0.028935
eom_lane,synth_cells,37987
eom_lane,timed_endpoints,34402
eom_lane,wire_length_um,260420
