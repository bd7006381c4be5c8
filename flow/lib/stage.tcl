# Stage databases and reports

# Open the database that an earlier stage saved
proc open_stage {name} {
    read_platform $::macros
    read_db $::build_dir/$name.odb
    read_sdc $::sdc_file
    run_hook after_sdc
}

# Save the database for restarts and a DEF for sign-off
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Run a step of the tool's own, where the tool's hooks define one
proc run_hook {name} {
    if {[info commands hook_$name] ne ""} {
        hook_$name
    }
}

# Report timing, area and the worst paths of a stage
proc report_stage {name} {
    set reports $::build_dir/reports
    file mkdir $reports
    estimate_parasitics -placement

    set setup_report $reports/${name}_setup.txt
    set hold_report $reports/${name}_hold.txt
    file delete $setup_report $hold_report
    foreach group [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay}}] {
        report_checks -path_delay max -path_group $group -group_path_count 10 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew capacitance fanout net} -digits 1 >> $setup_report
        report_checks -path_delay min -path_group $group -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 >> $hold_report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
    check_setup -verbose > $reports/${name}_check_setup.txt
    report_design_area > $reports/${name}_area.txt
    run_hook report_$name

    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set figures [dict create \
        stage $name \
        setup_wns_ps [format %.1f [worst_slack -max]] \
        setup_tns_ps [format %.1f [total_negative_slack -max]] \
        hold_wns_ps [format %.1f [worst_slack -min]] \
        cell_area_um2 [format %.1f [cell_area]] \
        utilization_pct [format %.2f [expr {100.0 * [cell_area] / $core_area}]]]
    foreach clock [all_clocks] {
        set group [get_name $clock]
        set paths [find_timing_paths -path_delay max -path_group $group]
        if {[llength $paths]} {
            dict set figures ${group}_wns_ps [format %.1f [get_property [lindex $paths 0] slack]]
        }
    }
    set channel [open $reports/${name}_figures.txt w]
    dict for {key value} $figures {
        puts $channel "$key $value"
    }
    close $channel
    puts "figures: $figures"
}

# Area of all cells, taps included
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}
