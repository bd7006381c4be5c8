# eom_lane settings

# Load the flow library and the tool's own steps
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Name the block's files
set block eom_lane
set build_dir build/$block
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
set netlist $build_dir/synth.v
set sdc_file constraints/$block.sdc
set macros {}

# Cells that the layout steps never choose: scan flops and gates come by
# script, flops without a scan twin stay out, and the smallest sizes crowd
# the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}
