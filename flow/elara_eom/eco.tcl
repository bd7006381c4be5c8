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

# Delay the early lanes' scan clock to the top's registers
# The chain of scan_clk repeaters reaches lane 0 first and lane 7 about
# 320 ps later at the slow corner, so the early lanes launch their phase
# outputs ahead of the mean arrival at the top's registers, from which the
# constraints count them in shift mode once these delay cells stand. Until
# then the constraints count them from the scan_clk port, so the outputs'
# delays are set here as the constraints then give them. Delay cells go in
# at each lane's pin until its phase outputs hold by 35 ps at the fast
# corner: the repair's margin and 10 ps. Only the new cells are legalized,
# so that the functional layout stays as it was.
proc worst_hold {scene objects} {
    with_output_to_variable text {report_checks -path_delay min -scenes $scene -to $objects -group_path_count 1 -digits 3}
    set slacks [lmap {line slack} [regexp -all -inline {([-0-9.]+)\s+slack \((?:VIOLATED|MET)\)} $text] {set slack}]
    if {![llength $slacks]} {
        error "eco: no hold path to [llength $objects] pins or ports at $scene"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

set lanes [indexed_instances eom_lane {u_lane\\?\[([0-9]+)\\?\]}]
set lane_top [microns [[[lindex $lanes 0 1] getBBox] yMax]]
set scan_delays {}
set_mode shift
foreach entry $lanes {
    lassign $entry index lane
    set outputs [get_ports "phase${index}_code[*] phase${index}_load"]
    set_output_delay {*}[at_mean_arrival scan_clk] -max 540 $outputs
    set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $outputs
    set iterm [$lane findITerm scan_clk]
    set x [lindex [pin_centre $iterm] 0]
    set before [worst_hold shift_fast $outputs]
    set count 0
    while {[worst_hold shift_fast $outputs] < 35.0} {
        if {$count == 30} {
            error "eco: lane $index's phase outputs miss hold by [worst_hold shift_fast $outputs] ps after 30 delay cells"
        }
        set net [[$iterm getNet] getName]
        unset_dont_touch [list $net]
        set cell [place_buffer BUFx2_ASAP7_75t_R scan_delay [list $iterm] $x [expr {$lane_top + 6.0}]]
        set_dont_touch [list $net [$cell getName] [[output_net $cell] getName]]
        lappend scan_delays $cell
        incr count
    }
    puts "eco: lane $index scan clock, $count delay cells, phase output hold [format %.1f $before] to [format %.1f [worst_hold shift_fast $outputs]] ps at the fast corner"
}
set_mode func
set new_cells [dict create]
foreach cell $scan_delays {
    dict set new_cells [$cell getName] 1
}
set held {}
foreach inst [$top getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $scan_delays] scan clock delay cells legalized beside [llength $held] fixed cells"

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
