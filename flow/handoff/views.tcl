# Top views for the hand-off

source flow/handoff/kit.tcl
source flow/handoff/outline.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)

# Read the kit at this corner alone
# With several corners loaded, every view takes the slow clock-to-output,
# which hides hold at the chip.
read_handoff_lef
read_handoff_liberty $corner
read_db $::env(HANDOFF_DB)

# Read the constraints without their driving cells
# The chip drives these pins itself, and a driving cell left in the model
# counts its delay into every arc of the port, the clock pins' too.
set source [open constraints/$level.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set view_sdc $views/${corner}_$mode.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $view_sdc
read_spef $::env(HANDOFF_SPEF)

# Write the timing view of this mode
write_timing_model -library_name ${level}_${corner}_$mode -cell_name $level $views/${corner}_$mode.lib
puts "handoff: $views/${corner}_$mode.lib from $::env(HANDOFF_DB)"

# Write the abstract with the slow func view, obstructed over the die alone
if {[info exists ::env(HANDOFF_ABSTRACT)] && $::env(HANDOFF_ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $views/abstract.lef
    set die [die_rectangles [ord::get_db_block]]
    set replaced [clip_obstructions $views/abstract.lef $::env(HANDOFF_ABSTRACT) $die]
    puts "handoff: $::env(HANDOFF_ABSTRACT), die as [llength $die] rectangles, $replaced obstructions clipped to it"
}
