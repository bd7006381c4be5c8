name,figure,value
eom_lane,bench_dwell_end_ns,1868.2
eom_lane,bench_dwell_start_ns,634.7
eom_lane,bench_hits_per_word,4
eom_lane,cell_area_um2,6475.02
eom_lane,core_area_um2,10651.7
eom_lane,die_area_um2,11105.3
eom_lane,excepted_endpoints,392
eom_lane,exceptions,20
eom_lane,hold_slack_ns,0.012482
eom_lane,max_delays_ns,0.6
eom_lane,period_ns,0.709
eom_lane,power_mw,2.54343
eom_lane,setup_slack_ns,0.034436
eom_lane,synth_cells,37987
eom_lane,timed_endpoints,34407
eom_lane,wire_length_um,255002
