# Hand-off constraints of one mode

source flow/handoff/kit.tcl
set mode $::env(HANDOFF_MODE)
set corners {slow typical fast}

# Read the final layout with every corner's parasitics
# The port budgets take a register near the mean clock arrival as their
# reference pin, and the written file names the one that serves all three
# corners.
define_corners {*}$corners
read_handoff_lef
foreach corner $corners {
    read_handoff_liberty $corner $corner
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the mode's constraints on the built trees and write them out
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$::env(HANDOFF_LEVEL).sdc
write_sdc $::env(HANDOFF_SDC)
puts "handoff: $::env(HANDOFF_SDC), $mode mode, [llength [all_clocks]] clocks"
