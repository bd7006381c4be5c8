# Scan stitching trial

# Open the placed database of the level
set level $::env(SCAN_LEVEL)
source flow/$level/setup.tcl
if {$level eq "elara_eom"} {
    open_top_stage placed
} else {
    open_stage placed
}

# Stitch, legalize and check
set options {}
if {[info exists ::env(SCAN_OPTIONS)]} {
    set options $::env(SCAN_OPTIONS)
}
stitch_scan_chains $::env(SCAN_PLAN) $build_dir/scan_chains.txt {*}$options
detailed_placement
check_placement -verbose

# Save the stitched layout and netlist
write_db $build_dir/stitched.odb
write_def $build_dir/stitched.def
write_verilog $build_dir/stitched.v
