# Hand-off read-back

source flow/handoff/kit.tcl
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corners {slow typical fast}
set modes {func shift}

# Run one read, and say whether it stood
# Each view is read even where one before it fails, so that the report
# names every view that does not load.
proc attempt {step script} {
    puts "readback: begin $step"
    if {[catch {uplevel 1 $script} message]} {
        puts "readback: fail $step: [lindex [split $message \n] 0]"
        return 0
    }
    puts "readback: end $step"
    return 1
}

# Write names one a line, for the comparison outside
proc write_names {file names} {
    set channel [open $file w]
    puts $channel [join [lsort $names] \n]
    close $channel
}

# Read the kit, the macros and the abstract
define_corners {*}$corners
attempt kit_lef {
    read_handoff_lef
}
attempt lef {
    read_lef -library $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        error "no macro $level"
    }
    write_names $work/pins_lef.txt [lmap mterm [$master getMTerms] {$mterm getName}]
}

# Read the kit's Liberty and each corner's view
foreach corner $corners {
    attempt kit_liberty_$corner {
        read_handoff_liberty $corner $corner
    }
    attempt liberty_$corner {
        read_liberty -corner $corner $folder/${level}_$corner.lib
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {$cell eq ""} {
            error "no cell $level in library ${level}_$corner"
        }
        write_names $work/pins_$corner.txt [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]
    }
}

# Link the netlist
set linked [attempt netlist {
    read_verilog $folder/$level.v
    link_design $level
    set block [ord::get_db_block]
    write_names $work/ports_netlist.txt [lmap bterm [$block getBTerms] {$bterm getName}]
    puts "readback: netlist [llength [$block getInsts]] instances [llength [$block getNets]] nets"
}]

# Read each corner's parasitics and each mode's constraints onto it
if {$linked} {
    foreach corner $corners {
        attempt spef_$corner {
            read_spef -corner $corner $folder/${level}_$corner.spef
        }
    }
    # Count the drivers that no file annotates, apart from those that
    # drive nothing, which have no wires to extract
    attempt annotation {
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        puts $report
        set bare {}
        set dangling 0
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set iterm [[ord::get_db_block] findITerm $name]
            if {$iterm eq "NULL"} {
                lappend bare $name
                continue
            }
            set loads 0
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other getIoType] eq "INPUT"} {
                        incr loads
                    }
                }
                foreach port [$net getBTerms] {
                    if {[$port getIoType] eq "OUTPUT"} {
                        incr loads
                    }
                }
            }
            if {$loads} {
                lappend bare $name
            } else {
                incr dangling
            }
        }
        puts "readback: annotation [llength $bare] unannotated drivers with loads, $dangling without"
    }
    foreach mode $modes {
        attempt sdc_$mode {
            read_sdc -mode $mode $folder/${level}_$mode.sdc
            set_mode $mode
            puts "readback: sdc $mode [llength [all_clocks]] clocks"
        }
    }
}
puts "readback: finished"
