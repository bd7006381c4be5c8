# eom_lane ECO

source flow/eom_lane/setup.tcl
source flow/eom_lane/timing.tcl
set ::clock_tree_built 1
open_stage routed
time_both_modes
read_spef $build_dir/routed.spef

# Repair on the extracted wires, in both modes and corners
set setup_margin 5
set hold_margin 10
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Route the changed nets in detail and fill again
detailed_route -output_drc $build_dir/reports/final_drc.txt \
    -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage final

# Time the extracted layout
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_design_area
report_scenes final
