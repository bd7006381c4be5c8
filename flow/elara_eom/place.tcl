# elara_eom placement

source flow/elara_eom/setup.tcl
open_top_stage floorplan

# Route to M7, over the lanes on M6 and M7 only
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place for timing, then legalize
# The top's logic covers a small part of the arm, so the density sets how
# tightly each unit packs around its memories and lanes, not the fill.
set density 0.6
global_placement -timing_driven -density $density

# Buffer each south port in the row strip under its lane
# Each buffer stands right above its port pin, and keeps its size, so the
# lanes' pins see one buffer's drive and load from the top.
set top [ord::get_db_block]
set strip_y [expr {[microns [[$top getDieArea] yMin]] + 2.5}]
set port_buffers {}
foreach bterm [$top getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rx_clk|rx_rst_n|mon|phase)[0-9]} $name]} {
        continue
    }
    set cell BUFx2_ASAP7_75t_L
    if {[string match rx_clk* $name]} {
        set cell BUFx6f_ASAP7_75t_L
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set buffer [insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list $x $strip_y] \
        -buffer_name port_buffer -net_name port_buffer_net]
    lappend port_buffers [get_full_name $buffer]
}
set_dont_touch $port_buffers
puts "place: [llength $port_buffers] south ports buffered in the strip under the lanes"

# Feed each of the top's own scan muxes from a buffer of its own
# The clock stage draws scan_clk to the lanes as a chain of repeaters on M6
# and M7; each mux then hangs on that chain by one small buffer beside it.
# The constraints are read again to see the new cells.
set scan_net [$top findNet scan_clk]
set mux_pins [dict create]
foreach inst [concat [list {}] [repeater_tree $scan_net]] {
    set net [expr {$inst eq {} ? $scan_net : [output_net $inst]}]
    foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if {![$master isBlock] && ![regexp {^BUF} [$master getName]]} {
            dict lappend mux_pins [$load getName] $iterm
        }
    }
}
if {[dict size $mux_pins] != 2} {
    error "place: scan_clk reaches [dict size $mux_pins] cells besides the lanes, not the two scan muxes"
}
set mux_feeds {}
dict for {mux pins} $mux_pins {
    lassign [pin_centre [lindex $pins 0]] x y
    lappend mux_feeds [[place_buffer BUFx4_ASAP7_75t_L scan_mux_feed $pins $x $y] getName]
}
set_dont_touch $mux_feeds
read_sdc $sdc_file
run_hook after_sdc
puts "place: scan muxes [dict keys $mux_pins] fed by $mux_feeds"

# Carry the lanes' scan outputs to the west edge on M6 and M7
# In func mode each output has one cycle of its chain's clock from a far
# lane's pin to the west edge, which repeaters on the lower metals miss.
# Synthesis buffered some of them, so each is followed back through buffers
# to its lane's pin.
set scan_nets {}
set scan_outputs 0
foreach bterm [$top getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set path {}
    while {$net ne "NULL"} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            set scan_nets [concat $scan_nets $path]
            incr scan_outputs
            break
        }
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            break
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
}
call_hook net_layers $scan_nets M6-M7
puts "place: $scan_outputs lane scan outputs held to M6 and M7 on [llength $scan_nets] nets"
estimate_parasitics -placement
repair_design
# Buffer the ports that case analysis holds (scan_en and scan_mode), whose
# loads plain repair leaves whole; the layout tool's hook does it.
run_hook repair_held_ports

# Rebuild the raw core reset as one repeater above each lane's pin
# Buffered by the placer, core_rst_n ran on the lower metals in 50 um hops of
# about 34 ps and reached lane 7 after its 600 ps bound. LVT repeaters one lane
# pitch apart, on M6 and M7 at double spacing, take fewer and faster hops, and
# are kept out of repair. The width tables of M6 and M7 allow 0.032 um and
# then 0.16 um and more, and the router draws wider rules at the least width.
set reset_net [$top findNet core_rst_n]
set reset_buffers [lmap inst [repeater_tree $reset_net] {$inst getName}]
if {[llength $reset_buffers]} {
    remove_buffers $reset_buffers
}
set lanes [indexed_instances eom_lane {u_lane\\?\[([0-9]+)\\?\]}]
set reset_y [expr {[microns [[[lindex $lanes 0 1] getBBox] yMax]] + 1.5}]
lassign [chain_over_lanes $reset_net $lanes core_rst_n BUFx16f_ASAP7_75t_L reset_repeater $reset_y] repeaters reset_nets
set_dont_touch [concat $repeaters $reset_nets]
create_ndr -name double_reset -spacing *2
foreach net $reset_nets {
    assign_ndr -ndr double_reset -net $net
}
call_hook net_layers $reset_nets M6-M7
puts "reset: [llength $reset_buffers] placer buffers replaced by [llength $lanes] repeaters at y = $reset_y"
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage placed
save_stage placed
