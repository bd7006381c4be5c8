# elara_eom instance queries and grid rounding

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Return {index inst} pairs sorted by index, where the index is the list of
# numbers that the pattern captures from the instance name.
proc indexed_instances {master_name pattern} {
    set found {}
    foreach inst [instances_of $master_name] {
        set match [regexp -inline -- $pattern [$inst getName]]
        if {$match eq ""} {
            error "[$inst getName] ($master_name) does not match $pattern"
        }
        lappend found [list [lrange $match 1 end] $inst]
    }
    return [lsort -command compare_index $found]
}

proc compare_index {a b} {
    foreach x [lindex $a 0] y [lindex $b 0] {
        if {$x != $y} {
            return [expr {$x < $y ? -1 : 1}]
        }
    }
    return 0
}

proc snap_up {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_down {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_near {value grid} {
    return [expr {round(round($value / $grid) * $grid * 1000) / 1000.0}]
}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Layer name and placed box in um of an instance pin
proc pin_shape {iterm} {
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] == 0} {
        return ""
    }
    set layer [[[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    return [list $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Ports on the net of an instance pin
proc ports_on {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    return [$net getBTerms]
}

# Width and height in um of an instance's master
proc master_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Standard cells whose names match a regular expression
proc cells_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        lassign [master_size $inst] width height
        set area [expr {$area + $width * $height}]
    }
    return $area
}

# Fence cells into a box in um, which no other cell may enter
proc fence_cells {name insts box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# Fail unless every port that matches the patterns lies on the given die edge
proc check_port_side {patterns side} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set misplaced {}
    set count 0
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_name $port]]
        set box [$bterm getBBox]
        switch $side {
            west {set good [expr {[$box xMin] == [$die xMin]}]}
            south {set good [expr {[$box yMin] == [$die yMin]}]}
        }
        if {!$good} {
            lappend misplaced [$bterm getName]
        }
        incr count
    }
    if {[llength $misplaced]} {
        error "[llength $misplaced] ports off the $side edge, such as [lindex $misplaced 0]"
    }
    return $count
}

# Grow a set of registers by the gates of their fan-in cones, up to other
# registers, ports and macros. Gates that also feed a register outside the
# set stay out.
proc with_fanin_gates {registers} {
    set members {}
    foreach inst $registers {
        dict set members [$inst getName] $inst
    }
    set front $registers
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set gate [$driver getInst]
                    if {[dict exists $members [$gate getName]] || [is_register_or_macro $gate]} {
                        continue
                    }
                    if {[feeds_only $gate $members]} {
                        dict set members [$gate getName] $gate
                        lappend next $gate
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $members]
}

proc is_register_or_macro {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

# True when every reader of the gate's outputs is in the set
proc feeds_only {gate members} {
    foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach reader [[$iterm getNet] getITerms] {
            if {[$reader isInputSignal] && ![dict exists $members [[$reader getInst] getName]]} {
                return 0
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return 0
        }
    }
    return 1
}
