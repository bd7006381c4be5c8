# elara_eom settings

foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
source flow/elara_eom/query.tcl
source flow/elara_eom/repeaters.tcl
source flow/elara_eom/figures.tcl

set block elara_eom
set build_dir build/top_flow
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}
file mkdir $build_dir/reports
set netlist $build_dir/synth.v
set sdc_file constraints/$block.sdc
if {[info exists ::env(TOP_SDC)]} {
    set sdc_file $::env(TOP_SDC)
}
set macros {fakeram_256x128 fakeram7_256x256}

# Lane views: the abstract, and one timing view a corner
set lane_lef $build_dir/lane/eom_lane.lef
set lane_libs [dict create slow $build_dir/lane/eom_lane_slow.lib fast $build_dir/lane/eom_lane_fast.lib]

# Stand-ins until the lane abstract and the top netlist exist
if {[info exists ::env(TOP_STUB)]} {
    set netlist build/top/stub/elara_eom.v
    set lane_lef build/top/stub/eom_lane.lef
    set lane_libs {}
    set sdc_file {}
}

# Cells that the layout steps never choose: scan flops and gates come by
# script, flops without a scan twin stay out, and the smallest sizes crowd
# the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}

# Read the kit, the memories and the lane views
proc read_top_views {} {
    read_platform $::macros
    read_lef $::lane_lef
    dict for {corner lib} $::lane_libs {
        read_liberty -corner $corner $lib
    }
}

# Open the database of an earlier stage
proc open_top_stage {name} {
    read_top_views
    read_db $::build_dir/$name.odb
    if {$::sdc_file ne ""} {
        read_sdc $::sdc_file
        run_hook after_sdc
    }
}
