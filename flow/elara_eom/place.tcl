# elara_eom placement

source flow/elara_eom/setup.tcl
open_top_stage floorplan

# Route to M7, over the lanes on M6 and M7 only
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place for timing, then legalize
# The top's logic covers a small part of the arm, so the density sets how
# tightly each unit packs around its memories and lanes, not the fill.
set density 0.6
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
# Buffer the ports that case analysis holds (scan_en and scan_mode), whose
# loads plain repair leaves whole; the layout tool's hook does it.
run_hook repair_held_ports

# Rebuild the raw core reset as one repeater above each lane's pin
# Buffered by the placer, core_rst_n ran on the lower metals in 50 um hops of
# about 34 ps and reached lane 7 after its 600 ps bound. LVT repeaters one lane
# pitch apart, on double-width M6 and M7, take fewer and faster hops, and are
# kept out of repair.
set top [ord::get_db_block]
set reset_net [$top findNet core_rst_n]
set reset_buffers [lmap inst [repeater_tree $reset_net] {$inst getName}]
if {[llength $reset_buffers]} {
    remove_buffers $reset_buffers
}
set lanes [indexed_instances eom_lane {u_lane\\?\[([0-9]+)\\?\]}]
set reset_y [expr {[microns [[[lindex $lanes 0 1] getBBox] yMax]] + 1.5}]
lassign [chain_over_lanes $reset_net $lanes core_rst_n BUFx16f_ASAP7_75t_L reset_repeater $reset_y] repeaters reset_nets
set_dont_touch [concat $repeaters $reset_nets]
create_ndr -name double_reset -width *2 -spacing *2
foreach net $reset_nets {
    assign_ndr -ndr double_reset -net $net
}
call_hook net_layers $reset_nets M6-M7
puts "reset: [llength $reset_buffers] placer buffers replaced by [llength $lanes] repeaters at y = $reset_y"
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage placed
save_stage placed
