# elara_eom stage figures

# Write the insertion and skew of the core clock at the top's registers and
# the lanes' registers, and of the APB clock
proc report_clock_figures {file core_root apb_root lane_pins lane_lib} {
    set top_arrivals [tree_arrivals $core_root]
    set lanes [lane_arrivals $lane_pins $lane_lib]
    set apb [tree_arrivals $apb_root]
    set all [concat $top_arrivals $lanes]
    set figures [dict create \
        core_top_min_ps [format %.1f [tcl::mathfunc::min {*}$top_arrivals]] \
        core_top_mean_ps [format %.1f [mean $top_arrivals]] \
        core_top_max_ps [format %.1f [tcl::mathfunc::max {*}$top_arrivals]] \
        core_lane_min_ps [format %.1f [tcl::mathfunc::min {*}$lanes]] \
        core_lane_max_ps [format %.1f [tcl::mathfunc::max {*}$lanes]] \
        core_insertion_ps [format %.1f [tcl::mathfunc::max {*}$all]] \
        core_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] \
        apb_insertion_ps [format %.1f [tcl::mathfunc::max {*}$apb]] \
        apb_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$apb] - [tcl::mathfunc::min {*}$apb]}]]]
    set channel [open $file w]
    dict for {key value} $figures {
        puts $channel "$key $value"
    }
    foreach iterm $lane_pins value $lanes {
        puts $channel "[iterm_name $iterm] [format %.1f $value]"
    }
    close $channel
    puts "clock figures: $figures"
    return $figures
}

# Delay of the raw core reset to each lane's pin, and its slack against the bound
proc report_reset_delays {file} {
    set channel [open $file w]
    foreach lane [lsort -dictionary [lmap inst [instances_of eom_lane] {$inst getName}]] {
        set paths [find_timing_paths -from [get_ports core_rst_n] -through [get_pins $lane/core_rst_n] -path_delay max]
        if {![llength $paths]} {
            puts $channel "$lane/core_rst_n no path"
            continue
        }
        set path [lindex $paths 0]
        set arrival [get_property $path arrival]
        puts $channel "$lane/core_rst_n arrival_ps [format %.1f $arrival] slack_ps [format %.1f [get_property $path slack]]"
    }
    close $channel
}

# Read the constraints of func and shift, each with a slow and a fast scene
# The func constraints take the place of the default mode under their own
# name. The shift scenes stand before the shift constraints, so that the
# port budgets find the scan clock's arrivals.
proc read_modes {} {
    read_sdc -mode func $::sdc_file
    run_hook after_sdc

    set_mode shift
    foreach {scene kit view} {shift_slow *_SS_* eom_lane_slow shift_fast *_FF_* eom_lane_fast} {
        set libraries [concat [get_libs $kit] [get_libs -quiet $view] [get_libs -quiet fakeram*]]
        define_scene $scene -mode shift -liberty [lmap library $libraries {get_name $library}]
    }
    set ::env(SIGNOFF_MODE) shift
    read_sdc -mode shift $::sdc_file
    unset ::env(SIGNOFF_MODE)
    set_mode func
}

# Timing of each scene, limits and area of a stage on the parasitics at hand
proc report_top_stage {name} {
    set reports $::build_dir/reports
    set scenes {slow fast shift_slow shift_fast}
    report_checks -path_delay max -scenes $scenes -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout net} -digits 1 > $reports/${name}_setup.txt
    report_checks -path_delay min -scenes $scenes -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $reports/${name}_hold.txt
    report_check_types -scenes $scenes -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
    report_design_area > $reports/${name}_area.txt
    run_hook report_$name

    set figures [dict create stage $name cell_area_um2 [format %.1f [cell_area]]]
    foreach scene $scenes {
        dict set figures ${scene}_setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]
        dict set figures ${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
        dict set figures ${scene}_hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]
        dict set figures ${scene}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $scene]]
    }
    set channel [open $reports/${name}_figures.txt w]
    dict for {key value} $figures {
        puts $channel "$key $value"
    }
    close $channel
    puts "figures: $figures"
}
