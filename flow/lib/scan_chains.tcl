# Scan chain stitching

# Stitch the scan flip-flops into the chains of a plan, by location, and
# write the chain report. The plan pairs clock trees with the chains that take
# their flip-flops, such as {core_clk {0 1 2 3} rx_clk {4}}, and a tree is
# named after the functional clock port at its root. An entry that lists
# several trees gives each of its chains a share of every tree in turn, with
# a lockup latch at each change of tree.
proc stitch_scan_chains {plan report args} {
    set options [dict merge {
        -sync {\.stage\[0\]}
        -lockup DLLx1_ASAP7_75t_R
        -scan_ports {scan_clk scan_mode scan_en}
        -output_hold scan_mode
        -output_gate AND2x2_ASAP7_75t_R
    } $args]
    set block [ord::get_db_block]
    set db [ord::get_db]
    array unset ::scan_clock_source

    # Find the tree and clock edge of every scan flip-flop
    set flops [dict create]
    set unplanned [dict create]
    set planned_trees [concat {*}[dict keys $plan]]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^SDF([HL])x} $master -> edge]} {
            continue
        }
        lassign [scan_clock_source [[$inst findITerm CLK] getNet] [dict get $options -scan_ports]] tree inverted
        if {($edge eq "L") != $inverted} {
            error "scan: [$inst getName] takes the falling edge of $tree, which no chain of the plan allows"
        }
        if {$tree ni $planned_trees} {
            dict incr unplanned $tree
            continue
        }
        dict lappend flops $tree $inst
    }
    if {[dict size $unplanned]} {
        error "scan: flip-flops on trees outside the plan: $unplanned"
    }

    # Turn the locations so that depth counts from the scan ports' edge
    set all_chains [concat {*}[dict values $plan]]
    set side [scan_port_side $block $all_chains]
    puts "scan: ports on the $side edge, [llength $all_chains] chains in the plan"

    # Split each tree into one strip a chain and order each strip
    set chains [dict create]
    dict for {trees indexes} $plan {
        set indexes [lsort -integer -command [list scan_compare_ports $block $side] $indexes]
        foreach tree $trees {
            if {![dict exists $flops $tree] || [llength [dict get $flops $tree]] < [llength $indexes]} {
                error "scan: tree $tree has fewer scan flip-flops than its [llength $indexes] chains"
            }
            set strips [scan_strips [dict get $flops $tree] $side [llength $indexes]]
            foreach index $indexes strip $strips {
                dict lappend chains $index [list $tree $strip]
            }
        }
    }

    # Stitch each chain and write its lines
    set channel [open $report w]
    puts $channel "# chain element position instance cell tree x_um y_um"
    set sync_pattern [dict get $options -sync]
    set lockup_master [$db findMaster [dict get $options -lockup]]
    set dbu [$block getDbUnitsPerMicron]
    foreach index [lsort -integer [dict keys $chains]] {
        set parts [dict get $chains $index]

        # Start a lone strip at the end nearer scan_in
        if {[llength $parts] == 1} {
            lassign [lindex $parts 0] tree strip
            set in_box [[$block findBTerm scan_in\[$index\]] getBBox]
            set out_box [[$block findBTerm scan_out\[$index\]] getBBox]
            set kept [expr {[scan_distance $in_box [lindex $strip 0]] + [scan_distance $out_box [lindex $strip end]]}]
            set turned [expr {[scan_distance $in_box [lindex $strip end]] + [scan_distance $out_box [lindex $strip 0]]}]
            if {$turned < $kept} {
                lset parts 0 1 [lreverse $strip]
            }
        }

        # Keep a synchronizer's first stage off the end of the chain
        lassign [lindex $parts end] last_tree last_strip
        set moved 0
        while {[regexp -- $sync_pattern [scan_name [lindex $last_strip end]]]} {
            set position [llength $last_strip]
            while {[incr position -1] >= 0 && [regexp -- $sync_pattern [scan_name [lindex $last_strip $position]]]} {}
            if {$position < 0} {
                error "scan: chain $index has only synchronizer first stages in its last part"
            }
            set last_strip [concat [lreplace $last_strip $position $position] [list [lindex $last_strip $position]]]
            incr moved
        }
        lset parts end 1 $last_strip
        if {$moved} {
            puts "scan: chain $index, $moved synchronizer first stages moved off its end"
        }

        set net [scan_port_net $block scan_in\[$index\]]
        set lines {}
        set position 0
        set latches 0
        set previous {}
        set wire 0.0
        foreach part $parts {
            lassign $part tree strip

            # Hold the data across the change of tree in a lockup latch
            if {[llength $previous]} {
                lassign $previous launch launch_tree
                set name scan_lockup_${index}_$latches
                set latch [odb::dbInst_create $block $lockup_master $name]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                set net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $net
                set box [$launch getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                lappend lines [scan_report_line latch $index - $latch $launch_tree $dbu]
                incr latches
            }

            foreach inst $strip {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [[$inst findITerm QN] getNet]
                lappend lines [scan_report_line flop $index $position $inst $tree $dbu]
                if {[llength $previous]} {
                    set wire [expr {$wire + [scan_distance [[lindex $previous 0] getBBox] $inst] / double($dbu)}]
                }
                incr position
                set previous [list $inst $tree]
            }
        }

        # Hold the scan output at 0 outside scan mode
        # The port then keeps the RTL's tie-off in func mode, so nothing
        # toggles there and no functional path ends at it.
        set net [scan_output_gate $block $index $net [lindex $previous 0] \
            [dict get $options -output_gate] [dict get $options -output_hold]]
        scan_drive_output $block scan_out\[$index\] $net

        set trees [join [lmap part $parts {lindex $part 0}] ,]
        puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] flops $position latches $latches inversions $position trees $trees"
        foreach line $lines {
            puts $channel $line
        }
        puts "scan: chain $index on $trees, $position flip-flops, $latches lockup latches, [format %.0f $wire] um between flip-flops"
    }

    # List the chains that pass through partitions
    set passes {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] || $index in $all_chains} {
            continue
        }
        lassign [scan_trace_driver [$bterm getNet]] driver inversions
        if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
            set inst [$driver getInst]
            lappend passes [list $index "partition $index [scan_name $inst] [[$inst getMaster] getName] [[$driver getMTerm] getName] inversions $inversions"]
        }
    }
    foreach pass [lsort -integer -index 0 $passes] {
        puts $channel [lindex $pass 1]
    }
    close $channel
    array unset ::scan_clock_source
}

# Return the tree name and clock inversion of a clock net
# The trace goes back through buffers, inverters and clock gates to the root,
# which is named after the one port that reaches it other than the scan ports.
proc scan_clock_source {net scan_ports} {
    if {$net eq "NULL"} {
        return {unclocked 0}
    }
    if {[info exists ::scan_clock_source($net)]} {
        return $::scan_clock_source($net)
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        set result [list [expr {[llength $ports] ? [lindex $ports 0] : "unclocked"}] 0]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB[0-9]|INV|ICG)} $master -> kind]} {
            set input [expr {$kind eq "ICG" ? [$inst findITerm CLK] : [scan_signal_input $inst]}]
            lassign [scan_clock_source [$input getNet] $scan_ports] tree inverted
            set result [list $tree [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        } else {
            set ports {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach port [scan_ports_behind [$iterm getNet]] {
                        if {$port ni $scan_ports} {
                            lappend ports $port
                        }
                    }
                }
            }
            set ports [lsort -unique $ports]
            set tree [expr {[llength $ports] == 1 ? [lindex $ports 0] : [$inst getName]}]
            set result [list $tree 0]
        }
    }
    set ::scan_clock_source($net) $result
    return $result
}

# Ports that reach a net through buffers and inverters
proc scan_ports_behind {net} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set driver [scan_net_driver $net]
    if {$driver ne "" && [regexp {^(BUF|HB[0-9]|INV)} [[[$driver getInst] getMaster] getName]]} {
        lappend ports {*}[scan_ports_behind [[scan_signal_input [$driver getInst]] getNet]]
    }
    return $ports
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "scan: [$inst getName] has no input"
}

# Return the driving pin of a net behind buffers and inverters, and how
# many inverters lie between
proc scan_trace_driver {net} {
    set inversions 0
    while {1} {
        set driver [scan_net_driver $net]
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|HB[0-9]|INV)} [$master getName] -> kind]} {
            return [list $driver $inversions]
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [[scan_signal_input [$driver getInst]] getNet]
    }
}

# Edge of the core nearest the scan ports of the plan
proc scan_port_side {block indexes} {
    set core [$block getCoreArea]
    set x 0.0
    set y 0.0
    set count 0
    foreach index $indexes {
        foreach port [list scan_in\[$index\] scan_out\[$index\]] {
            set box [[$block findBTerm $port] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [dict create \
        west [expr {abs($x - [$core xMin])}] east [expr {abs([$core xMax] - $x)}] \
        south [expr {abs($y - [$core yMin])}] north [expr {abs([$core yMax] - $y)}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Position of a point along the port edge and its depth away from it
proc scan_frame {side x y} {
    switch $side {
        north {return [list $x [expr {-$y}]]}
        south {return [list $x $y]}
        west {return [list $y $x]}
        east {return [list $y [expr {-$x}]]}
    }
}

proc scan_compare_ports {block side a b} {
    set along {}
    foreach index [list $a $b] {
        set box [[$block findBTerm scan_in\[$index\]] getBBox]
        lappend along [lindex [scan_frame $side [$box xCenter] [$box yCenter]] 0]
    }
    return [expr {[lindex $along 0] < [lindex $along 1] ? -1 : [lindex $along 0] > [lindex $along 1] ? 1 : $a - $b}]
}

# Split flip-flops into equal strips along the port edge, and order each
# strip in an even number of columns that run away from the edge and back, so
# that the chain starts and ends near its ports, or by nearest neighbour
proc scan_strips {insts side count} {
    set points {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend points [list $inst {*}[scan_frame $side [$box xCenter] [$box yCenter]]]
    }
    set points [lsort -real -index 1 $points]
    set total [llength $points]
    set strips {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $points $first $last]
        set size [llength $members]
        if {$size == 0} {
            lappend strips {}
            continue
        }

        # Try even column counts up to four times the best for uniform
        # density, and keep the order with the least wire
        set depths [lsort -real [lmap point $members {lindex $point 2}]]
        set depth [expr {max(1.0, [lindex $depths end] - [lindex $depths 0])}]
        set width [expr {max(1.0, [lindex $members end 1] - [lindex $members 0 1])}]
        set guess [expr {sqrt($size * $width / (3.0 * $depth))}]
        set best {}
        set best_wire Inf
        for {set columns 2} {$columns <= min(4 * $guess + 8, $size)} {incr columns 2} {
            set order {}
            for {set column 0} {$column < $columns} {incr column} {
                set cell_first [expr {$column * $size / $columns}]
                set cell_last [expr {($column + 1) * $size / $columns - 1}]
                set cells [lsort -real -index 2 [lrange $members $cell_first $cell_last]]
                if {$column % 2} {
                    set cells [lreverse $cells]
                }
                lappend order {*}$cells
            }
            set wire 0.0
            foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
                set wire [expr {$wire + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
            }
            if {$wire < $best_wire} {
                set best_wire $wire
                set best $order
            }
        }
        if {![llength $best]} {
            set best [lsort -real -index 2 $members]
        }

        # Keep a nearest-neighbour order where it is shorter, counting the
        # way back to the port edge. Columns cross the gaps between the top's
        # islands of flip-flops again and again, where this order crosses
        # each gap about once.
        set best_wire [expr {$best_wire + [lindex $best 0 2] + [lindex $best end 2] - 2 * [lindex $depths 0]}]
        set nearest [scan_nearest_order $members]
        set wire [expr {[lindex $nearest 0 2] + [lindex $nearest end 2] - 2 * [lindex $depths 0]}]
        foreach from [lrange $nearest 0 end-1] to [lrange $nearest 1 end] {
            set wire [expr {$wire + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
        }
        if {$wire < $best_wire} {
            set best $nearest
        }
        lappend strips [lmap point $best {lindex $point 0}]
    }
    return $strips
}

# Order points {inst along depth} by nearest neighbour from the one nearest
# the port edge, with a grid of buckets to find the neighbours
proc scan_nearest_order {points} {
    set count [llength $points]
    set alongs [lsort -real [lmap point $points {lindex $point 1}]]
    set depths [lsort -real [lmap point $points {lindex $point 2}]]
    set along_min [lindex $alongs 0]
    set depth_min [lindex $depths 0]
    set area [expr {max(1.0, ([lindex $alongs end] - $along_min) * ([lindex $depths end] - $depth_min))}]
    set pitch [expr {max(0.5, 2.0 * sqrt($area / $count))}]
    array set buckets {}
    set index 0
    foreach point $points {
        set gx [expr {int(([lindex $point 1] - $along_min) / $pitch)}]
        set gy [expr {int(([lindex $point 2] - $depth_min) / $pitch)}]
        lappend buckets($gx,$gy) $index
        incr index
    }
    set reach [expr {int(([lindex $alongs end] - $along_min + [lindex $depths end] - $depth_min) / $pitch) + 2}]

    set current [lsearch -real -index 2 $points $depth_min]
    set order {}
    set left $count
    while {1} {
        set point [lindex $points $current]
        lappend order $point
        set gx [expr {int(([lindex $point 1] - $along_min) / $pitch)}]
        set gy [expr {int(([lindex $point 2] - $depth_min) / $pitch)}]
        set bucket $buckets($gx,$gy)
        set buckets($gx,$gy) [lreplace $bucket [set at [lsearch -exact -integer $bucket $current]] $at]
        if {[incr left -1] == 0} {
            break
        }

        # Search rings of buckets until no nearer point can lie further out
        set found -1
        set found_distance Inf
        for {set ring 0} {$ring <= $reach && ($ring - 1) * $pitch < $found_distance} {incr ring} {
            for {set x [expr {$gx - $ring}]} {$x <= $gx + $ring} {incr x} {
                foreach y [expr {abs($x - $gx) == $ring ? [scan_range [expr {$gy - $ring}] [expr {$gy + $ring}]] : [list [expr {$gy - $ring}] [expr {$gy + $ring}]]}] {
                    if {![info exists buckets($x,$y)]} {
                        continue
                    }
                    foreach candidate $buckets($x,$y) {
                        set other [lindex $points $candidate]
                        set distance [expr {abs([lindex $other 1] - [lindex $point 1]) + abs([lindex $other 2] - [lindex $point 2])}]
                        if {$distance < $found_distance} {
                            set found_distance $distance
                            set found $candidate
                        }
                    }
                }
            }
        }
        set current $found
    }
    return $order
}

proc scan_range {first last} {
    set values {}
    for {set value $first} {$value <= $last} {incr value} {
        lappend values $value
    }
    return $values
}

# Net of a port, made if the port has none
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Gate the chain's last net with a held port, beside the last flip-flop
# The gate reads the port's own buffer where placement gave it one.
proc scan_output_gate {block index net near master_name hold_port} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan: no cell $master_name for the output gates"
    }
    set hold_net [scan_port_net $block $hold_port]
    set loads [lmap iterm [$hold_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set hold_net [$iterm getNet]
            }
        }
    }
    set name scan_out_gate_$index
    set gate [odb::dbInst_create $block $master $name]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $hold_net
    set output [odb::dbNet_create $block ${name}_y]
    [$gate findITerm Y] connect $output
    set box [$near getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    return $output
}

# Drive a scan output from the chain's last net in place of its tie-off
# The port keeps the buffer that placement gave it. A tie cell left without
# loads is removed.
proc scan_drive_output {block name net} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set port_net [$bterm getNet]
    set driver [expr {$port_net eq "NULL" ? "" : [scan_net_driver $port_net]}]
    set tie ""
    if {$driver eq ""} {
        $bterm disconnect
        $bterm connect $net
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
        set tie $inst
        $bterm disconnect
        $bterm connect $net
    } elseif {[regexp {^BUF} $master]} {
        set input [scan_signal_input $inst]
        set tie_driver [scan_net_driver [$input getNet]]
        if {$tie_driver eq "" || ![regexp {^TIE} [[[$tie_driver getInst] getMaster] getName]]} {
            error "scan: $name is driven by [$inst getName], which no tie cell feeds"
        }
        set tie [$tie_driver getInst]
        $input disconnect
        $input connect $net
    } else {
        error "scan: $name is driven by [$inst getName] ($master), not by a tie-off"
    }

    set tie_net "NULL"
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
        }
    }
    if {$tie_net ne "NULL" && ([llength [$tie_net getITerms]] > 1 || [llength [$tie_net getBTerms]])} {
        return
    }
    odb::dbInst_destroy $tie
    if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
    }
}

# Instance name as the netlist gives it, without the database's escapes
proc scan_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc scan_distance {box inst} {
    set other [$inst getBBox]
    return [expr {abs([$box xCenter] - [$other xCenter]) + abs([$box yCenter] - [$other yCenter])}]
}

proc scan_report_line {kind index position inst tree dbu} {
    set box [$inst getBBox]
    return [format "%s %d %s %s %s %s %.3f %.3f" $kind $index $position [scan_name $inst] \
        [[$inst getMaster] getName] $tree [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
