# eom_lane timing

# Time func and shift at both corners on the built trees
# The func constraints are read again under their own mode's name, which
# takes the place of the default mode. The shift scenes come before the
# shift constraints, so that the port budgets find the scan clock's
# arrivals. scan_en stays free in shift mode, although the constraints hold
# it at 1: a clock gate whose SE is held at 1 passes no rising edge in the
# timer, which would leave the gated registers and their scan paths
# unrepaired.
proc time_both_modes {} {
    read_sdc -mode func $::sdc_file
    run_hook after_sdc

    set_mode shift
    define_scene shift_slow -mode shift -liberty [lmap lib [get_libs *_SS_*] {get_name $lib}]
    define_scene shift_fast -mode shift -liberty [lmap lib [get_libs *_FF_*] {get_name $lib}]
    set ::env(SIGNOFF_MODE) shift
    read_sdc -mode shift $::sdc_file
    unset ::env(SIGNOFF_MODE)
    unset_case_analysis [get_ports scan_en]
    set_mode func
}

# Report each scene's slack, the trees and the limits on the parasitics at hand
proc report_scenes {name} {
    set reports $::build_dir/reports
    file mkdir $reports
    set scenes {slow fast shift_slow shift_fast}
    report_checks -path_delay max -scenes $scenes -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout net} -digits 1 > $reports/${name}_setup_scenes.txt
    report_checks -path_delay min -scenes $scenes -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $reports/${name}_hold_scenes.txt
    report_check_types -scenes $scenes -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical_scenes.txt
    report_clock_latency -digits 1 > $reports/${name}_clocks.txt
    report_clock_skew -digits 1 >> $reports/${name}_clocks.txt

    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set figures [dict create stage $name cell_area_um2 [format %.1f $area]]
    foreach scene $scenes {
        dict set figures ${scene}_setup_wns_ps [format %.1f [worst_slack -max -scene $scene]]
        dict set figures ${scene}_setup_tns_ps [format %.1f [total_negative_slack -max -scene $scene]]
        dict set figures ${scene}_hold_wns_ps [format %.1f [worst_slack -min -scene $scene]]
        dict set figures ${scene}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $scene]]
    }
    set channel [open $reports/${name}_scenes.txt w]
    dict for {key value} $figures {
        puts $channel "$key $value"
    }
    close $channel
    puts "figures: $figures"
}
