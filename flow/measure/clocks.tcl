# Clock and pointer arrivals

# Find the latency at every sink of a clock, at its rising edge: registers
# and the memories' clock pins, as a list of {pin early late} in ps. Clock
# gates are part of the tree and no sink.
proc clock_sinks {clock} {
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach memory [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
        foreach pin [get_pins -of_objects $memory -filter "name == clk"] {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    set found {}
    dict for {name pin} $sinks {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set times [edge_arrival $pin $clock r]
        if {[llength $times]} {
            lappend found [list $name {*}$times]
        }
    }
    return $found
}

# Find the early and late arrival of one transition at a pin from the
# rising edge of a clock, or nothing where that edge does not reach it
# The pin's arrival properties take the worst over every clock edge, so
# the arrival is read from report_arrival, which lists each edge.
proc edge_arrival {pin clock transition} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock ^) "
    foreach line [split $text \n] {
        if {[string first $head $line] != 0} {
            continue
        }
        set fields [string range $line [string length $head] end]
        if {[regexp "(?:^| )$transition (\[-0-9.\]+):(\[-0-9.\]+)" $fields -> early late]} {
            return [list $early $late]
        }
    }
    return {}
}

# Write the sinks of each clock as rows of a table
proc write_clock_sinks {channel clocks} {
    foreach clock $clocks {
        set sinks [clock_sinks $clock]
        puts "measure: $clock reaches [llength $sinks] sinks"
        foreach sink $sinks {
            puts $channel [join [concat clock $clock $sink] \t]
        }
    }
}

# Write the arrival of each bit of a pointer at its synchronizer, the
# earlier and the later of its two transitions
proc write_pointer_bits {channel name clock pins} {
    if {![llength $pins]} {
        error "measure: no synchronizer pins for $name"
    }
    foreach pin $pins {
        set rise [edge_arrival $pin $clock r]
        set fall [edge_arrival $pin $clock f]
        if {![llength $rise] || ![llength $fall]} {
            error "measure: $clock does not reach [get_full_name $pin]"
        }
        set early [expr {min([lindex $rise 0], [lindex $fall 0])}]
        set late [expr {max([lindex $rise 1], [lindex $fall 1])}]
        puts $channel [join [list pointer $name [get_full_name $pin] $early $late] \t]
    }
    puts "measure: $name, [llength $pins] bits"
}
