# eom_lane placement

source flow/eom_lane/setup.tcl
open_stage floorplan

# Keep signals and clocks on M2 to M5
set signal_layers M2-M5
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place for timing, then legalize
set density 0.62
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design

# Buffer the ports held by case analysis (scan_en, scan_mode)
run_hook repair_held_ports
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage placed
save_stage placed
