# eom_lane placement

source flow/eom_lane/setup.tcl
open_stage floorplan

# Keep signals and clocks on M2 to M5
set signal_layers M2-M5
set_routing_layers -signal $signal_layers -clock $signal_layers

# Collect the registers of the named units
proc registers_of {units} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set unit [lindex [split [$inst getName] .] 0]
        if {$unit in $units} {
            lappend found $inst
        }
    }
    return $found
}

# Add the gates that feed only the set, up to the given number of levels
# The netlist is flat below the registers, so its gates carry no unit name.
# A gate joins once every reader of its outputs is in the set. Keep the
# levels few, because the scanner's and core ports' whole cones reach wide
# into the counter array: fenced whole, they took 5,300 cells to the north
# band and doubled the wire length.
proc with_fanin_gates {registers levels} {
    set members [dict create]
    foreach inst $registers {
        dict set members [$inst getName] $inst
    }
    for {set level 0} {$level < $levels} {incr level} {
        set candidates [dict create]
        foreach inst [dict values $members] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set gate [$driver getInst]
                    if {[$driver isOutputSignal] && ![dict exists $members [$gate getName]]
                        && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TAP)} [[$gate getMaster] getName]]} {
                        dict set candidates [$gate getName] $gate
                    }
                }
            }
        }
        set joined {}
        foreach gate [dict values $candidates] {
            if {[feeds_only $gate $members]} {
                lappend joined $gate
            }
        }
        foreach gate $joined {
            dict set members [$gate getName] $gate
        }
    }
    return [dict values $members]
}

proc feeds_only {gate members} {
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach reader [$net getITerms] {
            if {[$reader isInputSignal] && ![dict exists $members [[$reader getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Fence the cells into a band across the core at one edge
# The band is as deep as the cells take at the band density, in whole rows.
proc fence_band {name edge insts density} {
    if {![llength $insts]} {
        error "placement: no cells for $name"
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [expr {int(ceil($area / $density / [ord::dbu_to_microns [$core dx]] / [ord::dbu_to_microns $row_height]))}]
    set depth [expr {$rows * $row_height}]
    if {$edge eq "south"} {
        set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]
    } else {
        set box [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "placement: $name, [llength $insts] cells of [format %.0f $area] um2 in $rows rows ([format %.2f [ord::dbu_to_microns $depth]] um) at the $edge edge"
}

# Fence the rx side and the buffer at the south edge, the scanner and core
# ports at the north edge
# Every register on the rx_clk tree is named here, with the buffer's read
# side and both pointer synchronizers, which stay beside the storage for the
# 600 ps bound on the Gray pointers. The counter array and the rest of the
# core side are placed freely between the bands. The bands are filled to 65%,
# above the global target, so the placer raises its target inside them and
# warns (GPL-0302).
set band_density 0.65
set fanin_levels 2
set south_units {u_ports_rx u_front u_buffer_write u_buffer_read u_phase_apply u_reset_rx u_rx_gate
    u_enable_sync u_read_pointer_sync u_write_pointer_sync}
set north_units {u_scanner u_ports_core}
fence_band south_band south [with_fanin_gates [registers_of $south_units] $fanin_levels] $band_density
fence_band north_band north [with_fanin_gates [registers_of $north_units] $fanin_levels] $band_density

# Place for timing, then legalize
set density 0.62
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design

# Buffer the ports held by case analysis (scan_en, scan_mode)
run_hook repair_held_ports
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage placed
save_stage placed
