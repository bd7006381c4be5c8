# eom_lane views for the top

source flow/eom_lane/setup.tcl
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set views $build_dir/views
file mkdir $views

# Read the kit at this corner alone
# With several corners loaded, every view takes the slow clock-to-output,
# which hides hold at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
}
read_db $build_dir/final.odb

# Read the constraints without their driving cells
# The top drives these pins itself, and a driving cell left in the model
# counts its delay into every arc of the port, the clock pins' too.
set source [open $sdc_file]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set view_sdc $views/${corner}_$mode.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $view_sdc

# Read the final layout's extracted wires
read_spef $build_dir/final.spef

# Write the timing view of this mode, and the abstract with the slow func one
# The shift view gives the scan_clk arcs, which scripts/merge_views.py adds
# to the func view, since one view serves both of the top's modes.
write_timing_model -library_name ${block}_${corner}_$mode -cell_name $block $views/${corner}_$mode.lib
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/abstract.lef
}
puts "views: $views/${corner}_$mode.lib from $build_dir/final.odb"
