# elara_eom repeaters and clock arrivals

# Run a step of the tool's own with arguments, where the hooks define one
proc call_hook {name args} {
    if {[info commands hook_$name] ne ""} {
        hook_$name {*}$args
        return 1
    }
    return 0
}

# Centre of an instance pin in um
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Input pins on a net, cells and macros alike
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Insert one buffer at a place in um that drives the given pins, and keep it
# there. Returns the buffer's instance.
proc place_buffer {cell name pins x y} {
    if {![llength $pins]} {
        error "no pins for the buffer $name"
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins {iterm_name $pin}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Buffers of a net's repeater tree, down to its first loads that are no buffer
proc repeater_tree {net} {
    set found {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend found $inst
            set found [concat $found [repeater_tree [output_net $inst]]]
        }
    }
    return $found
}

# Latest rising clock arrival in ps at a pin, from the slow corner
# The pin's arrival property takes the latest over both modes, where the top's
# registers see scan_clk later than core_clk, so the arrival is read from
# report_arrival, which lists each clock, for the functional clocks alone.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
    set latest -Inf
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $line -> clock late] && $clock ne "scan_clk"} {
            set latest [expr {max($latest, $late)}]
        }
    }
    return $latest
}

# Clock tree delay in ps inside a macro's clock pin, from its timing view,
# which gives it as max_clock_tree_path: a scalar, or a table over the
# input slew, read at the given slew in ps
proc internal_insertion {lib_file pin_name {slew 0.0}} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
        set scale 1000.0
    }
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "no pin $pin_name in $lib_file"
    }
    set next [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$next < 0 ? "end" : $next}]]
    if {![regexp {max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $body -> template values]} {
        return 0.0
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [expr {[lindex $values 0] * $scale}]
    }
    set header [string range $text [string first "lu_table_template($template)" $text] end]
    if {![regexp {index_1\("([^"]+)"\)} $header -> index]} {
        error "no template $template in $lib_file"
    }
    set index [split $index ,]
    set slew [expr {$slew / $scale}]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {($y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)) * $scale}]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

# Move of the top's tree towards the lanes' registers, in ps: positive
# delays the top's tree, negative the lanes. The earlier side moves by the
# gap between the means, at most until its latest sink meets the other
# side's latest.
proc balance_aim {top_arrivals lane_arrivals} {
    set means [expr {[mean $lane_arrivals] - [mean $top_arrivals]}]
    set latest [expr {[tcl::mathfunc::max {*}$lane_arrivals] - [tcl::mathfunc::max {*}$top_arrivals]}]
    if {$means > 0} {
        return [expr {max(0.0, min($means, $latest))}]
    }
    return [expr {min(0.0, max($means, $latest))}]
}

# Drive a net's loads by a chain of repeaters, one above each lane's pin
# and fed from the west. Each load goes to the repeater at or west of it.
# Returns the repeaters and the nets of the chain.
proc chain_over_lanes {net lanes pin_name cell prefix y} {
    set lane_x [lmap entry $lanes {lindex [pin_centre [[lindex $entry 1] findITerm $pin_name]] 0}]
    set groups [lrepeat [llength $lanes] {}]
    foreach iterm [net_loads $net] {
        set x [lindex [pin_centre $iterm] 0]
        set index 0
        while {$index + 1 < [llength $lane_x] && [lindex $lane_x [expr {$index + 1}]] <= $x + 0.01} {
            incr index
        }
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
    }

    set next {}
    set nets [list [$net getName]]
    set repeaters {}
    for {set index [expr {[llength $lanes] - 1}]} {$index >= 0} {incr index -1} {
        set repeater [place_buffer $cell ${prefix}_$index [concat [lindex $groups $index] $next] [lindex $lane_x $index] $y]
        set next [list [input_iterm $repeater]]
        lappend nets [[output_net $repeater] getName]
        lappend repeaters [$repeater getName]
    }
    return [list $repeaters $nets]
}

# Register and memory clock pins below a clock net, through buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            set sinks [concat $sinks [clock_sinks [output_net $inst]]]
        } elseif {[regexp {^SDF} [$master getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Arrivals in ps at the top's registers and memories of a clock root, and at
# the registers inside the lanes (pin arrival and the view's tree delay)
proc tree_arrivals {root_net} {
    return [lmap iterm [clock_sinks $root_net] {clock_arrival [iterm_name $iterm]}]
}

proc lane_arrivals {lane_pins lib_file} {
    set arrivals {}
    foreach iterm $lane_pins {
        set pin [get_pins [iterm_name $iterm]]
        set slew [get_property $pin slew_max]
        lappend arrivals [expr {[clock_arrival [iterm_name $iterm]] + [internal_insertion $lib_file [[$iterm getMTerm] getName] $slew]}]
    }
    return $arrivals
}

# Hold the reset chain, the core clock trunk and the scan clock chain to M6
# and M7, by the names that the placement and clock stages give them
proc hold_upper_nets {} {
    set nets [list core_rst_n core_clk scan_clk]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(reset_repeater|core_(run|branch|pair|delay)|scan_repeater)} [$inst getName]]} {
            lappend nets [[output_net $inst] getName]
        }
    }
    call_hook net_layers $nets M6-M7
    return [llength $nets]
}

# The scan mux that a clock port feeds besides the lanes
proc scan_mux {port} {
    set muxes {}
    foreach iterm [net_loads [[ord::get_db_block] findNet $port]] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend muxes [$iterm getInst]
        }
    }
    set muxes [lsort -unique $muxes]
    if {[llength $muxes] != 1} {
        error "clock: $port reaches [llength $muxes] cells besides the lanes, not one scan mux"
    }
    return [lindex $muxes 0]
}

# The net out of the first cell above a register's clock pin that is no
# buffer or inverter, which roots its tree: a scan mux here
proc tree_root {register_pattern} {
    set registers [cells_matching $register_pattern]
    if {![llength $registers]} {
        error "clock: no register matches $register_pattern"
    }
    set net [[[lindex $registers 0] findITerm CLK] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[input_iterm $driver] getNet]
    }
}
