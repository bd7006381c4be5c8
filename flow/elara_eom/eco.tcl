# elara_eom last repairs

source flow/elara_eom/setup.tcl
set ::clock_tree_built 1
open_top_stage routed
read_modes
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5
puts "eco: [hold_upper_nets] nets held to M6 and M7"
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Balance the top's tree against the lanes on the extracted wires
# The routed trunk is slower than the estimate that balanced it at the clock
# stage. Delay cells of about 25 ps ahead of the scan mux, or ahead of the
# middle repeater of the lane row, close the gap that the extraction shows.
extract_parasitics -for_timing -ext_model_file $rules
set top [ord::get_db_block]
set core_root [tree_root {^u_core_reset\.u_sync\.}]
set apb_root [tree_root {^u_apb_reset\.u_sync\.}]
set lane_pins [lmap entry [indexed_instances eom_lane {u_lane\\?\[([0-9]+)\\?\]}] {[lindex $entry 1] findITerm core_clk}]
set lane_lib [dict get $lane_libs slow]
report_clock_figures $build_dir/reports/routed_trees_extracted.txt $core_root $apb_root $lane_pins $lane_lib
set shortfall [balance_aim [tree_arrivals $core_root] [lane_arrivals $lane_pins $lane_lib]]
set delays [expr {int(round(abs($shortfall) / 25.0))}]
puts "eco: top registers to move [format %.1f $shortfall] ps towards the lanes' registers, $delays delay cells"
global_route -start_incremental
if {$delays > 0} {
    set trunk_cells {}
    if {$shortfall > 0} {
        foreach iterm [[[$core_root getFirstOutput] getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [regexp {^core_(delay|run)} [[[[$iterm getNet] getFirstOutput] getInst] getName]]} {
                lappend trunk_cells $iterm
            }
        }
    } else {
        foreach inst [$top getInsts] {
            if {[regexp {^core_branch} [$inst getName]]
                && [regexp {^core_(delay|run)} [[[[[input_iterm $inst] getNet] getFirstOutput] getInst] getName]]} {
                lappend trunk_cells [input_iterm $inst]
            }
        }
    }
    lassign [pin_centre [lindex $trunk_cells 0]] x y
    set held [lsort -unique [concat [lmap iterm $trunk_cells {[$iterm getNet] getName}] \
        [lmap iterm $trunk_cells {[$iterm getInst] getName}]]]
    unset_dont_touch $held
    set kept $held
    for {set count 0} {$count < $delays} {incr count} {
        set cell [place_buffer BUFx4_ASAP7_75t_L core_delay $trunk_cells $x $y]
        lappend kept [$cell getName] [[output_net $cell] getName]
    }
    set_dont_touch $kept
}

# Buffer the west inputs that still reach logic bare
# Placement leaves the APB clock and inputs under case analysis without a
# buffer. The south ports got theirs at placement, in the strip under the
# lanes.
set die_west [[$top getDieArea] xMin]
set bare {}
foreach bterm [$top getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [[$bterm getBBox] xMin] != $die_west} {
        continue
    }
    foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
            lappend bare $bterm
            break
        }
    }
}
foreach bterm $bare {
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] \
        -location [list 2.5 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name port_buffer -net_name port_buffer_net
}
puts "eco: [llength $bare] west inputs buffered: [lmap bterm $bare {$bterm getName}]"

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/final_balance_drc.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
report_clock_figures $build_dir/reports/balanced_trees.txt $core_root $apb_root $lane_pins $lane_lib

# Repair setup, hold and limits on extracted wires
# The layout tool's own step reroutes and extracts each round and takes back
# rounds that lose. Without it, one plain round does the same once. The
# margins cover the sign-off's own extraction, which read the routed top
# 27 ps later in setup and 16 ps earlier in hold than the layout tool.
set setup_margin 30
set hold_margin 25
if {![call_hook repair_routed $setup_margin $hold_margin]} {
    extract_parasitics -for_timing -ext_model_file $rules
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/final_drc.rpt -verbose 1
}

# Fill every row, in each threshold's implant
# Plain fillers only: decap cells placed after routing can break the
# spacing to wires on M1.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Check the wiring
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.txt]
if {$antennas > 0} {
    error "eco: $antennas antenna violations, and the kit has no diode cell"
}
if {[call_hook check_routing $build_dir/reports/final_drc.rpt]} {
    set channel [open $build_dir/reports/final_drc.rpt]
    set markers [regexp -all {violation type:} [read $channel]]
    close $channel
    puts "eco: $markers routing violations after fill"
}

save_stage final

# Time the final layout on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_top_stage final
report_reset_delays $build_dir/reports/final_reset.txt
report_clock_figures $build_dir/reports/final_trees.txt $core_root $apb_root $lane_pins $lane_lib
