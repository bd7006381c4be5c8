# eom_lane clock tree

source flow/eom_lane/setup.tcl
source flow/eom_lane/timing.tcl
open_stage placed

# Stitch the scan chains
# Chains 0 to 3 stay on the core clock tree and chain 4 on the rx tree, so
# no chain needs a lockup latch. Stitching comes ahead of the trees, so that
# hold is repaired on the chains below.
stitch_scan_chains {core_clk {0 1 2 3} rx_clk {4}} $build_dir/scan_chains.txt

# Buffer the input ports
# Every port that switches needs a buffer of its own. buffer_ports leaves
# out the clock ports, which the trees buffer, and the ports held by case
# analysis, so scan_clk, which func mode holds, is buffered by hand.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net scan_clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_clk_buffer -net_name scan_clk_buffered

# Move each clock's scan mux and gate beside its clock pin
# The placer leaves the core_clk mux at the south edge beside the rx_clk
# one, since both take scan_clk and scan_mode, so the core tree ran from the
# north pin to the south edge and back before the gate (170 ps).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {port gate_name} {core_clk u_core_gate.u_icg rx_clk u_rx_gate.u_icg} {
    set gate [$block findInst $gate_name]
    set mux [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set pin [[$block findBTerm $port] getBBox]
    set x [$pin xMin]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 4 * $row_height)}]
    $mux setLocation $x $y
    $gate setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
    puts "clock: [$mux getName] and $gate_name to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] beside $port"
}
detailed_placement

# Price clock wires as M5
set_wire_rc -clock -layer M5

# Build the core_clk and rx_clk trees in SLVT
# SLVT buffers take about a sixth off each level, and the lane's cells stay
# well below the SLVT share that the specification allows.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set max_skew 60
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL -max_skew $max_skew

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock: [$inst getName] drives no net"
}

# Drive each clock mux from the tree's first buffer
# The tree builder puts a root and a leaf buffer on the net from the port to
# the mux beside it, which only delay every sink. The root buffer stays as
# the port's own buffer, and the leaf buffers go (about 25 ps at SS).
foreach port {core_clk rx_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $roots] != 1 || ![string match clkbuf* [[lindex $roots 0] getName]]} {
        error "clock: $port drives [lmap inst $roots {$inst getName}], not one tree buffer"
    }
    set root_net [driven_net [lindex $roots 0]]
    set buffers {}
    set loads {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]]} {
                lappend buffers $inst
                lappend nets [driven_net $inst]
            } else {
                lappend loads $iterm
            }
        }
    }
    set load_insts [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
    if {[llength $load_insts] != 1 || [llength $buffers] > 4} {
        error "clock: $port reaches [llength $buffers] buffers and $load_insts ahead of its mux"
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    foreach inst $buffers {
        set net [driven_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "clock: $port drives $load_insts through [[lindex $roots 0] getName], [llength $buffers] tree buffers removed"
}

# Read the constraints again on the built tree, in both modes
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
time_both_modes

# Repair setup and hold in both modes and corners
set hold_margin 10
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage clocked
report_scenes clocked
report_cts -out_file $build_dir/reports/clocked_cts.txt
save_stage clocked
