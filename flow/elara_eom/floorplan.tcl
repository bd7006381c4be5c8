# elara_eom floorplan

source flow/elara_eom/setup.tcl

# Read the netlist
read_top_views
read_verilog $netlist
link_design $block
set top [ord::get_db_block]

# Find the lanes and memories
set lanes [indexed_instances eom_lane {u_lane\\?\[([0-9]+)\\?\]}]
set banks [indexed_instances fakeram_256x128 {u_hist_bank\\?\[([0-9]+)\\?\]\.u_bank\\?\[([0-9]+)\\?\]}]
set table [instances_of fakeram7_256x256]
if {[llength $lanes] != 8 || [llength $banks] != 16 || [llength $table] != 1} {
    error "floorplan: expected 8 lanes, 16 banks and 1 result table, found [llength $lanes], [llength $banks] and [llength $table]"
}
lassign [master_size [lindex $lanes 0 1]] lane_width lane_height
lassign [master_size [lindex $banks 0 1]] bank_width bank_height
lassign [master_size $table] table_width
puts "floorplan: lane $lane_width x $lane_height um, bank $bank_width x $bank_height um, table $table_width um wide"

# Size the die from the lane row
# Lane origins stay on a 0.432 um grid (M5 tracks and sites) and the die
# height on 2.16 um (rows and M4 tracks), so that the lane pins and the
# memories' M4 pins land on the top's tracks.
set edge 2.16
set port_strip 2.16
set lane_channel 8.0
set pll_channel 8.0
set lane_pitch [snap_up [expr {$lane_width + $lane_channel}] 0.432]
set die_width [snap_up [expr {2 * $edge + 7 * $lane_pitch + $lane_width}] 0.432]
set half_height [snap_up [expr {2 * $edge + $port_strip + $lane_height + $pll_channel}] 1.08]
set die_height [expr {2 * $half_height}]
set notch_x [snap_near [expr {0.6 * $die_width}] 0.432]
set lane_gap [expr {$lane_pitch - $lane_width}]
set pll_gap [expr {$half_height - 2 * $edge - $port_strip - $lane_height}]
if {$lane_gap > 10.0 || $pll_gap > 10.0} {
    error "floorplan: channels of [format %.3f $lane_gap] and [format %.3f $pll_gap] um, more than 10 um"
}
puts "floorplan: die $die_width x $die_height um, PLL notch from x = $notch_x and y = $half_height"
puts "floorplan: lane channels [format %.3f $lane_gap] um, PLL channel [format %.3f $pll_gap] um"

# Make the L-shaped die around the PLL corner
set die_polygon [list 0 0 $die_width 0 $die_width $half_height $notch_x $half_height $notch_x $die_height 0 $die_height]
set core_polygon [list $edge $edge \
    [expr {$die_width - $edge}] $edge \
    [expr {$die_width - $edge}] [expr {$half_height - $edge}] \
    [expr {$notch_x - $edge}] [expr {$half_height - $edge}] \
    [expr {$notch_x - $edge}] [expr {$die_height - $edge}] \
    $edge [expr {$die_height - $edge}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Place the lanes along the south edge in lane order
# A strip of rows under the lanes takes the buffers of their south ports.
foreach entry $lanes {
    lassign $entry index inst
    place_inst -name [$inst getName] -location [list [expr {$edge + $index * $lane_pitch}] [expr {$edge + $port_strip}]] -status FIRM
}

# Place the memory row along the north edge of the arm
# Each bank pair faces its pins across one channel, which takes the pair's
# hold buffers and the wiring to its read-modify-write unit. Pairs stand back
# to back, the result table faces the arm's west channel, and the last bank
# ends at the PLL side of the arm. Macros that stand back to back keep two
# sites apart, since their obstructions reach their edges on M1 to M4 and
# the router counts a narrower gap as a spacing violation.
set arm_width [expr {$notch_x - 2 * $edge}]
set macro_gap 0.108
set memory_channel [snap_down [expr {($arm_width - $table_width - 16 * $bank_width - 17 * 0.054 - 8 * $macro_gap) / 9.0}] 0.054]
set memory_y [snap_down [expr {$die_height - $edge - $bank_height}] 0.048]
puts "floorplan: memory row at y = $memory_y, pin channels $memory_channel um"
set x [expr {$edge + $memory_channel}]
place_inst -name [$table getName] -location [list $x $memory_y] -orientation R0 -status FIRM
set x [expr {$x + $table_width}]
set pair_box {}
foreach entry $banks {
    lassign $entry index inst
    lassign $index lane bank
    if {$bank == 0} {
        set orientation MY
        set x [expr {$x + $macro_gap}]
        dict set pair_box $lane [list [snap_up $x 0.054] $memory_y]
    } else {
        set orientation R0
        set x [expr {$x + $memory_channel}]
        dict lappend pair_box $lane [expr {[snap_up $x 0.054] + $bank_width}] [expr {$memory_y + $bank_height}]
    }
    set x [snap_up $x 0.054]
    place_inst -name [$inst getName] -location [list $x $memory_y] -orientation $orientation -status FIRM
    set x [expr {$x + $bank_width}]
}
if {$x > $notch_x - $edge} {
    error "floorplan: the memory row ends at x = $x, past the arm"
}

# Swap in scan flip-flops
puts "scan flip-flops: [swap_scan_flops scan_en]"

# Read the constraints once the scan flip-flops stand, since the exceptions
# name their pins
if {$sdc_file ne ""} {
    read_sdc $sdc_file
    run_hook after_sdc
}

# Keep each read-modify-write unit just south of its bank pair
# The fence takes the registers of the unit and of both bank ports of its
# lane, found by name, and the gates that feed only them, since the netlist
# is flat and its gates carry no module name. It leaves out the pin channel,
# where the hold buffers of the bank inputs go.
set macro_halo 1.08
foreach lane [dict keys $pair_box] {
    lassign [dict get $pair_box $lane] x0 y0 x1
    set members [with_fanin_gates [cells_matching "u_hist_bank\\\\?\\\[$lane\\\\?\\\]\\.(u_rmw|g_bank)"]]
    if {![llength $members]} {
        puts "floorplan: no read-modify-write cells of lane $lane, no fence"
        continue
    }
    set area [cells_area $members]
    set depth [snap_up [expr {max(10.0, $area / ($x1 - $x0) / 0.5)}] 0.27]
    set y1 [expr {$y0 - $macro_halo}]
    fence_cells rmw_$lane $members [list $x0 [expr {$y1 - $depth}] $x1 $y1]
    puts "floorplan: lane $lane read-modify-write, [llength $members] cells in [format %.1f $depth] um under its banks"
}

# Cut rows and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer out of the channels between lanes and the port strip
# Only repair buffers, port buffers and the clock trunk's repeaters go there.
set lane_top [expr {$edge + $port_strip + $lane_height}]
foreach entry [lrange $lanes 1 end] {
    set x1 [microns [[[lindex $entry 1] getBBox] xMin]]
    create_blockage -region [list [expr {$x1 - $lane_pitch + $lane_width}] $edge $x1 $lane_top] -soft
}
create_blockage -region [list $edge $edge [expr {$die_width - $edge}] [expr {$edge + $port_strip}]] -soft

# Place each lane's monitor and phase ports right under the lane pin they meet
set south {rx_clk* rx_rst_n* mon* phase*}
set placed 0
foreach entry $lanes {
    lassign $entry index inst
    set lane_bottom [microns [[$inst getBBox] yMin]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_shape $iterm] layer x0 y0 x1 y1
        if {abs($y0 - $lane_bottom) > 0.01} {
            continue
        }
        foreach port [ports_on $iterm] {
            set depth [expr {$y1 - $y0}]
            place_pin -pin_name [$port getName] -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {$depth / 2}]] \
                -pin_size [list [expr {$x1 - $x0}] $depth]
            incr placed
        }
    }
}
puts "floorplan: $placed lane ports placed under their lane pins"

# Bring the clocks and resets in on the channel above the lanes
# The core clock trunk runs east along that channel, so its port sits on the
# channel's centre line, with the scan clock and the resets beside it.
set trunk_y [snap_near [expr {($lane_top + $half_height - $edge) / 2}] 0.048]
set offset 0
foreach port {core_clk scan_clk core_rst_n scan_mode scan_en} {
    place_pin -pin_name $port -layer M4 -location [list 0 [expr {$trunk_y + $offset * 0.48}]] -force_to_die_boundary
    incr offset
}

# Bring APB and the scan chains in on the west edge, between the lanes and the memory row
set west {core_clk core_rst_n apb_* irq scan_*}
set west_low [expr {$trunk_y + $offset * 0.48 + 1}]
set west_high [expr {$memory_y - $macro_halo}]
set open_ports {}
foreach port [get_ports $west] {
    if {[[$top findBTerm [get_name $port]] getFirstPinPlacementStatus] eq "NONE"} {
        lappend open_ports [get_name $port]
    }
}
# Keep them on M4, five tracks apart: on M6 they met the ends of the supply
# straps at the edge, and two tracks apart the router could not reach them
# without spacing violations.
set_io_pin_constraint -pin_names $open_ports -region left:$west_low-$west_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 5 -min_distance_in_tracks
puts "floorplan: [check_port_side $west west] ports on the west edge, [check_port_side $south south] on the south edge"
foreach port [$top getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$port getName] is not placed"
    }
}

source flow/elara_eom/pdn.tcl

if {$sdc_file ne ""} {
    report_stage floorplan
}
save_stage floorplan
