# Flat timing of the top with its lanes

source flow/measure/views.tcl
source flow/measure/clocks.tcl

set corner [setting MEASURE_CORNER]
set mode [setting SIGNOFF_MODE]
set top_netlist [setting MEASURE_TOP_NETLIST]
set top_spef [setting MEASURE_TOP_SPEF]
set lane_netlist [setting MEASURE_LANE_NETLIST]
set lane_spef [setting MEASURE_LANE_SPEF]
set table [setting MEASURE_TABLE]
set tree [setting MEASURE_TREE 0]
set lanes {0 1 2 3 4 5 6 7}
need_files $top_netlist $top_spef $lane_netlist $lane_spef

# Link both netlists, keeping each lane as a module
read_corner_views $corner
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier elara_eom

# Read the top's parasitics, then each lane's under its copy
# The top's netlist and parasitics name the copies u_lane_0 to u_lane_7 in
# place of u_lane[0] to u_lane[7], because read_spef -path finds no module
# instance by an escaped name.
proc read_parasitics {} {
    read_spef $::top_spef
    foreach lane $::lanes {
        read_spef -path u_lane_$lane $::lane_spef
    }
}
read_parasitics
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation

# Read the lane's own exceptions under each copy
# The top's constraints set the clocks, modes, port budgets and derates of
# the whole design here, so the lane's constraints are read again for each
# copy with those commands left out, and with every port, cell and pin name
# taken under the copy. That keeps the crossings inside each lane on their
# bounds. The lane's bound on its raw resets starts at module pins, so it
# matches no path here and draws a warning, and the top's bound on its reset
# ports covers those paths instead. The tree flag is cleared meanwhile, so
# that the lane's port budgets, which are left out anyway, don't gather
# every register of the design. Both files set their variables globally,
# and the top's array rx_clock would stop the lane's file.
proc read_lane_exceptions {instance} {
    set skipped {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
        set_timing_derate set_driving_cell set_load set_input_delay set_output_delay get_clocks}
    foreach command $skipped {
        rename ::$command ::kept_$command
        proc ::$command {args} {}
    }
    foreach command {get_ports get_pins get_cells} {
        rename ::$command ::kept_$command
    }
    proc ::get_ports {patterns} [format {kept_get_pins [lmap pattern $patterns {string cat %s/ $pattern}]} $instance]
    proc ::get_pins {patterns} [format {kept_get_pins [lmap pattern $patterns {string cat %s/ $pattern}]} $instance]
    proc ::get_cells {patterns} [format {kept_get_cells [lmap pattern $patterns {string cat %s/ $pattern}]} $instance]

    set tree $::clock_tree_built
    set ::clock_tree_built 0
    unset -nocomplain ::rx_clock
    read_sdc constraints/eom_lane.sdc
    set ::clock_tree_built $tree

    foreach command [concat $skipped get_ports get_pins get_cells] {
        rename ::$command {}
        rename ::kept_$command ::$command
    }
}

# Read the constraints of the mode
# Hide the lanes' registers from all_registers while the top's constraints
# are read, so that at_mean_arrival takes its mean over the top's registers
# alone, as in the top's own sessions, where each lane is a macro. A clock
# that reaches no register of the top (rx_clk<i>) then stays on its port.
# The constraints are read once and as they stand, since the timer can't
# replace a port delay that has a reference pin.
set ::clock_tree_built $tree
rename ::all_registers ::design_all_registers
proc ::all_registers {args} {
    lmap object [design_all_registers {*}$args] {
        expr {[string match u_lane_*/* [get_full_name $object]] ? [continue] : $object}
    }
}
read_sdc constraints/elara_eom.sdc
rename ::all_registers {}
rename ::design_all_registers ::all_registers
foreach lane $lanes {
    read_lane_exceptions u_lane_$lane
}

# Read the parasitics again
# Once the constraints have asked for an arrival, each net keeps the model
# that it had, which the constraints' later port loads don't reach.
read_parasitics
puts "measure: flat elara_eom, $mode at $corner, clock tree built: $tree"

# Write the constraints as the timer holds them
# Only these show the reference pin of each port delay, which the judging
# script holds to the interface timing table.
file mkdir [file dirname $table]
set written [file rootname $table]_constraints.sdc
write_sdc $written
puts "measure: wrote the constraints as read to $written"

# Start the table with the session and the drivers that lack parasitics
set channel [open $table.new w]
puts $channel [join [list setting mode $mode] \t]
puts $channel [join [list setting corner $corner] \t]
puts $channel [join [list setting tree $tree] \t]
puts $channel [join [list setting constraints [file tail $written]] \t]
foreach {kind pattern} {unannotated {Found (\d+) unannotated} partial {Found (\d+) partially}} {
    if {![regexp $pattern $annotation -> count]} {
        error "measure: no count of $kind drivers in the annotation report"
    }
    puts $channel [join [list figure ${kind}_drivers $count] \t]
}

# Record the slack of the whole design and its worst paths
foreach {side name} {max setup min hold} {
    puts $channel [join [list figure ${name}_wns_ps [format %.2f [worst_slack -$side]]] \t]
    puts $channel [join [list figure ${name}_tns_ps [format %.2f [total_negative_slack -$side]]] \t]
    set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        puts $channel [join [list path worst_$name [format %.2f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance net} -digits 1 > [file rootname $table]_worst_$name.rpt
}

# Record the worst paths through the lanes' pins, and report them in full
set boundary {}
foreach lane $lanes {
    lappend boundary {*}[get_pins -of_objects [get_cells u_lane_$lane]]
}
foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        puts $channel [join [list path $name [format %.2f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
    puts "measure: [llength $ends] $name paths through [llength $boundary] lane pins"
    report_checks -through $boundary -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance net} -digits 1 > [file rootname $table]_$name.rpt
}

# Record every clock's sinks across the block in func mode
if {$mode eq "func"} {
    write_clock_sinks $channel [concat core_clk apb_clk [lmap lane $lanes {string cat rx_clk $lane}]]
}
close $channel
file rename -force $table.new $table
puts "measure: wrote $table"
