# elara_eom clock trees

source flow/elara_eom/setup.tcl
open_top_stage placed
set top [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# Stitch the top's own scan chains
# Chains 40 to 43 stay on the core clock tree and chain 44 on the APB tree,
# so no chain needs a lockup latch. Stitching comes ahead of the trees, so
# that hold is repaired on the chains below.
stitch_scan_chains {core_clk {40 41 42 43} apb_clk {44}} $build_dir/scan_chains.txt
detailed_placement

# Price clock wires as M5
set_wire_rc -clock -layer M5

# Find the roots
set lanes [indexed_instances eom_lane {u_lane\\?\[([0-9]+)\\?\]}]
set lane_top [microns [[[lindex $lanes 0 1] getBBox] yMax]]
set core_port_net [$top findNet core_clk]
set core_mux [scan_mux core_clk]
set apb_mux [scan_mux apb_clk]
set core_root [output_net $core_mux]
set apb_root [output_net $apb_mux]
puts "clock: core root [$core_root getName] after [$core_mux getName], apb root [$apb_root getName] after [$apb_mux getName]"

# Make the core scan mux SLVT
# Synthesis gave it an RVT cell, which took 98 ps on the trunk's slew.
set mux_master [[$core_mux getMaster] getName]
regsub {_(R|L)$} $mux_master _SL fast_master
$core_mux swapMaster [[ord::get_db] findMaster $fast_master]
puts "clock: [$core_mux getName] from $mux_master to $fast_master"

# Take the memories off the register tree
# The tree builder puts memories and hardened blocks on one macro tree of
# their own, which clocked the memories well before the registers, so they
# join the register tree's leaves once it stands.
set memory_clocks {}
foreach inst [concat [instances_of fakeram_256x128] [instances_of fakeram7_256x256]] {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
        lappend memory_clocks $iterm
        $iterm disconnect
    }
}
puts "clock: [llength $memory_clocks] memory clock pins held back"

# Build the core clock trunk
# The trunk and the top's register tree are SLVT, which takes about 55 ps
# off the lanes' pins. An H-tree from the west edge: repeaters along the channel above the lanes
# to the middle of the lane row, then halves, pairs and the lanes' pins, so
# that every lane's pin lies as far from the port as the last one. The
# scan mux of the top's own tree moves to the middle and takes its clock
# from the end of the run, which halves the reach of that tree and shares
# the run with the lanes.
set trunk_y [expr {$lane_top + 3.0}]
set lane_pins [lmap entry $lanes {[lindex $entry 1] findITerm core_clk}]
set trunk {}
set level {}
foreach {west east} $lane_pins {
    set x [expr {([lindex [pin_centre $west] 0] + [lindex [pin_centre $east] 0]) / 2}]
    lappend level [list $x [place_buffer BUFx12f_ASAP7_75t_SL core_pair [list $west $east] $x $trunk_y]]
}
while {[llength $level] > 1} {
    set upper {}
    foreach {west east} $level {
        set x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
        set loads [list [input_iterm [lindex $west 1]] [input_iterm [lindex $east 1]]]
        lappend upper [list $x [place_buffer BUFx16f_ASAP7_75t_SL core_branch $loads $x $trunk_y]]
        lappend trunk [lindex $west 1] [lindex $east 1]
    }
    set level $upper
}
lassign [lindex $level 0] root_x root
lappend trunk $root

# Repeat the run from the port to the middle every 130 um or less
set hops [expr {int(ceil($root_x / 130.0))}]
set next $root
for {set hop [expr {$hops - 1}]} {$hop >= 0} {incr hop -1} {
    set x [expr {$hop ? $root_x * $hop / $hops : 3.0}]
    set next [place_buffer BUFx16f_ASAP7_75t_SL core_run [list [input_iterm $next]] $x $trunk_y]
    lappend trunk $next
}

# Feed the scan mux from the end of the run, beside the middle
set run_end [[input_iterm $root] getNet]
set mux_pins {}
foreach iterm [$core_mux getITerms] {
    if {[$iterm getNet] eq $core_port_net} {
        lappend mux_pins $iterm
        $iterm disconnect
        $iterm connect $run_end
    }
}
set dbu [$top getDbUnitsPerMicron]
$core_mux setLocation [expr {round(($root_x + 2.0) * $dbu)}] [expr {round(($trunk_y + 1.5) * $dbu)}]

# Move the core scan mux's own scan clock feed beside it
foreach iterm [$core_mux getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && [string match scan_mux_feed* [[[$net getFirstOutput] getInst] getName]]} {
        [[$net getFirstOutput] getInst] setLocation [expr {round(($root_x + 4.0) * $dbu)}] [expr {round(($trunk_y + 1.5) * $dbu)}]
    }
}
puts "clock: core trunk of [llength $trunk] repeaters, middle at x = [format %.1f $root_x] um"

# Keep the trunk
set trunk_nets [lsort -unique [concat [list core_clk] [lmap inst $trunk {[output_net $inst] getName}]]]
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}

# Carry the trunk on M6 and M7 at double spacing
# The width tables of M6 and M7 allow 0.032 um and then 0.16 um and more,
# and the router draws wider rules at the least width.
create_ndr -name double_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr double_trunk -net $net
}
call_hook net_layers $trunk_nets M6-M7

# Carry scan_clk to the lanes by one repeater above each lane's pin
# Shift has no path between lanes, so their scan clock needs no balance.
# Placement buffered it as data. The feed of the top's scan muxes stays,
# and joins the chain as one more load.
set scan_net [$top findNet scan_clk]
set mux_feeds [lsearch -all -inline -glob [lmap inst [repeater_tree $scan_net] {$inst getName}] scan_mux_feed*]
set scan_buffers [lsearch -all -inline -not -glob [lmap inst [repeater_tree $scan_net] {$inst getName}] scan_mux_feed*]
# Take the placement's buffers out by hand: remove_buffers keeps one that
# the port drives alone.
unset_dont_touch $mux_feeds
foreach name $scan_buffers {
    set inst [$top findInst $name]
    set input_net [[input_iterm $inst] getNet]
    set output [output_net $inst]
    foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
lassign [chain_over_lanes $scan_net $lanes scan_clk BUFx12f_ASAP7_75t_L scan_repeater [expr {$lane_top + 4.5}]] scan_repeaters scan_nets
set_dont_touch $mux_feeds
call_hook net_layers $scan_nets M6-M7

# Build the register trees of the core and APB roots
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set max_skew 40
clock_tree_synthesis -clk_nets [list [$core_root getName] [$apb_root getName]] -buf_list $clock_buffers \
    -root_buf BUFx16f_ASAP7_75t_SL -max_skew $max_skew
report_cts -out_file $build_dir/reports/clocked_cts.txt

# Hang each memory beside the nearest register of the tree
# A copy of that register's leaf buffer, fed from the same net, drives the
# memory's clock pin. The memory's pin is a large load, so the copy clocks it
# about 40 ps after the register, which the write paths into the memories
# need: with a BUFx12f in its place the memories came with the registers, and
# the read-modify-write paths into them missed setup by 117 ps after routing.
set register_pins {}
foreach iterm [clock_sinks $core_root] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend register_pins [concat [pin_centre $iterm] [list $iterm]]
    }
}
foreach iterm $memory_clocks {
    lassign [pin_centre $iterm] x y
    set nearest {}
    set nearest_distance 1e9
    foreach register $register_pins {
        lassign $register register_x register_y register_pin
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $register_pin
            set nearest_distance $distance
        }
    }
    set leaf [[[$nearest getNet] getFirstOutput] getInst]
    $iterm connect [[input_iterm $leaf] getNet]
    set buffer [place_buffer [[$leaf getMaster] getName] memory_clock [list $iterm] $x $y]
    puts "clock: [iterm_name $iterm] beside [iterm_name $nearest], [format %.1f $nearest_distance] um away"
}
detailed_placement

# Balance the top's tree against the lanes' registers
# A lane's registers see its pin's arrival plus the tree delay that its
# timing view gives. Delay cells ahead of the scan mux bring the top's
# registers and memories towards the lanes' registers, or, if the top's
# tree is the later one, cells ahead of the middle repeater of the lane row
# bring the lanes towards the top. The earlier side moves by the gap between
# the means, but never so far that its latest sink passes the other side's
# latest, since that sink sets the insertion and the skew across the block
# has room for the rest.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_lib [dict get $lane_libs slow]
set aim [balance_aim [tree_arrivals $core_root] [lane_arrivals $lane_pins $lane_lib]]
puts "clock: top registers to move [format %.1f $aim] ps towards the lanes' registers"
if {$aim > 0} {
    set delayed $mux_pins
} else {
    set delayed [list [input_iterm $root]]
}
set watched [iterm_name [lindex $delayed 0]]
set target [expr {[clock_arrival $watched] + abs($aim)}]
set delay_cells {}
while {[clock_arrival $watched] < $target - 8.0 && [llength $delay_cells] < 30} {
    set cell [place_buffer BUFx4_ASAP7_75t_L core_delay $delayed $root_x [expr {$trunk_y + 1.5}]]
    lappend delay_cells $cell
    estimate_parasitics -placement
}
puts "clock: [llength $delay_cells] delay cells ahead of [llength $delayed] pins, [format %.1f [expr {[clock_arrival $watched] - $target}]] ps from the aim"
detailed_placement

# Keep the trunk, its delay cells and the scan clock chain
set kept [concat $trunk $delay_cells]
set kept_nets [concat $trunk_nets [lmap inst $delay_cells {[output_net $inst] getName}] $scan_nets]
set_dont_touch [concat [lmap inst $kept {$inst getName}] $scan_repeaters $kept_nets]

# Time the trees as built in both modes, then repair
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_figures $build_dir/reports/clocked_trees_before_repair.txt $core_root $apb_root $lane_pins $lane_lib
puts "clock: before repair setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
repair_design
repair_timing -setup
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_figures $build_dir/reports/clocked_trees.txt $core_root $apb_root $lane_pins $lane_lib
report_top_stage clocked

save_stage clocked
