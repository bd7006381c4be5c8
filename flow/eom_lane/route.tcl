# eom_lane routing

source flow/eom_lane/setup.tcl
source flow/eom_lane/timing.tcl
set ::clock_tree_built 1
open_stage clocked
time_both_modes
file mkdir $build_dir/reports

# Route globally on M2 to M5
# M5 is the lane's top layer, since the top's M6 straps cross the lane.
set signal_layers M2-M5
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair on the global routes
set hold_margin 10
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $hold_margin

# Legalize the repairs and update their routes
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

# Check antennas
# The kit's LEF states no antenna rules and has no diode cell, so this
# only confirms that nothing is found.
set antennas [check_antennas -report_file $build_dir/reports/routed_antennas.txt]
if {$antennas > 0} {
    error "routing: $antennas antenna violations, and the kit has no diode cell"
}

# Route in detail
detailed_route -output_drc $build_dir/reports/routed_drc.txt \
    -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# Fill the rows, in each threshold's implant
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage routed

# Time the extracted layout
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef $build_dir/routed.spef
report_design_area
report_scenes routed
