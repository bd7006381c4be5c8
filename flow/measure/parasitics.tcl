# Parasitics of a level before its sign-off run

# A level that the sign-off command has not run yet gets parasitics of its
# own here: extracted where it is routed, else estimated from its placement,
# so that the lane and flat sessions can time any stage.
source flow/measure/views.tcl

set corner [setting MEASURE_CORNER]
set database [setting MEASURE_DB]
set spef [setting MEASURE_SPEF]
need_files $database

# Read the level, with the lane's abstract at the top
read_corner_views $corner
if {[info exists ::env(MEASURE_LANE_LEF)]} {
    read_lef $::env(MEASURE_LANE_LEF)
}
read_db $database

# Find whether any signal net is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Extract the routed wires, or estimate from the placement
file mkdir [file dirname $spef]
if {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    puts "measure: extracted parasitics of [[ord::get_db_block] getName] at $corner in $spef"
} else {
    estimate_parasitics -placement -spef_file $spef
    puts "measure: estimated parasitics of [[ord::get_db_block] getName] at $corner in $spef"
}
