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
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage placed
save_stage placed
