# elara_eom routing

source flow/elara_eom/setup.tcl
set ::clock_tree_built 1
open_top_stage clocked
read_modes
set top [ord::get_db_block]

# Route to M7, over the lanes on M6 and M7 only
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# Keep the reset chain, the trunk and the scan clock chain on M6 and M7
puts "route: [hold_upper_nets] nets held to M6 and M7"

# Find the roots of the register trees and the lanes' clock pins
set core_root [tree_root {^u_core_reset\.u_sync\.}]
set apb_root [tree_root {^u_apb_reset\.u_sync\.}]
set lane_pins [lmap entry [indexed_instances eom_lane {u_lane\\?\[([0-9]+)\\?\]}] {[lindex $entry 1] findITerm core_clk}]
set lane_lib [dict get $lane_libs slow]

# Route globally and look at the crowding
global_route -congestion_report_file $build_dir/reports/routed_congestion.rpt
estimate_parasitics -global_routing
report_top_stage global_route
report_reset_delays $build_dir/reports/global_route_reset.txt
report_clock_figures $build_dir/reports/global_route_trees.txt $core_root $apb_root $lane_pins $lane_lib

# Repair on the global routes
# Timing only: repair_design on the global routes' estimate found 4,077
# long wires and put 26,394 buffers into 21,034 nets, which overflowed the
# clean global routes by about 5,000 tracks and left setup worse than before
# it. The ECO repairs slew and capacitance on extracted wires.
set hold_margin 10
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_top_stage global_repaired
report_reset_delays $build_dir/reports/global_repaired_reset.txt

# Check antennas
# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so this only confirms that nothing is found.
set antennas [check_antennas -report_file $build_dir/reports/global_route_antennas.txt]
if {$antennas > 0} {
    error "route: $antennas antenna violations, and the kit has no diode cell"
}

# Route in detail
detailed_route -output_drc $build_dir/reports/routed_drc.rpt -verbose 1

save_stage routed

# Time the routed layout on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
report_top_stage routed
report_reset_delays $build_dir/reports/routed_reset.txt
report_clock_figures $build_dir/reports/routed_trees.txt $core_root $apb_root $lane_pins $lane_lib
