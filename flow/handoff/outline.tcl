# Die outline of an abstract

# Cut the die polygon into rectangles, one band between each pair of
# vertex heights, in microns
proc die_rectangles {block} {
    set points {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lappend points [lmap value $point {ord::dbu_to_microns $value}]
    }
    set heights [lsort -real -unique [lmap point $points {lindex $point 1}]]
    set rectangles {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
            lassign $start x0 y0
            lassign $end x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
                lappend crossings $x0
            }
        }
        foreach {left right} [lsort -real $crossings] {
            lappend rectangles [lmap value [list $left $low $right $high] {format %.3f $value}]
        }
    }
    return $rectangles
}

# Copy an abstract with each obstruction over the whole die box replaced
# by the die's own rectangles, so that the chip may use a notch of the
# outline on every layer; return how many were replaced
proc clip_obstructions {source target rectangles} {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set size {}
    set in_obstructions 0
    set replaced 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            set size [list $width $height]
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
            set in_obstructions 0
        }
        if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x0 == 0 && $y0 == 0 && [list $x1 $y1] == $size} {
            foreach rectangle $rectangles {
                lappend out "${indent}RECT [join $rectangle { }] ;"
            }
            incr replaced
            continue
        }
        lappend out $line
    }
    if {$size eq ""} {
        error "clip_obstructions: no SIZE in $source"
    }
    set channel [open $target w]
    puts -nonewline $channel [join $out \n]
    close $channel
    return $replaced
}
