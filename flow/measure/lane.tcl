# Lane clocks and pointers

source flow/measure/views.tcl
source flow/measure/clocks.tcl

set corner [setting MEASURE_CORNER]
set netlist [setting MEASURE_LANE_NETLIST]
set spef [setting MEASURE_LANE_SPEF]
set table [setting MEASURE_TABLE]
set ::clock_tree_built [setting MEASURE_TREE 0]
need_files $netlist $spef

# Read the lane at one corner, in func mode
set ::env(SIGNOFF_MODE) func
read_corner_views $corner
read_verilog $netlist
link_design eom_lane
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation}
read_sdc constraints/eom_lane.sdc

# Read the parasitics again
# Once the constraints have asked for an arrival, each net keeps the model
# that it had, which the constraints' later port loads don't reach.
read_spef $spef
puts "measure: eom_lane at $corner from $netlist and $spef, clock tree built: $::clock_tree_built"

# Start the table with the session and the drivers that lack parasitics
file mkdir [file dirname $table]
set channel [open $table.new w]
puts $channel [join [list setting corner $corner] \t]
puts $channel [join [list setting tree $::clock_tree_built] \t]
foreach {kind pattern} {unannotated {Found (\d+) unannotated} partial {Found (\d+) partially}} {
    if {![regexp $pattern $annotation -> count]} {
        error "measure: no count of $kind drivers in the annotation report"
    }
    puts $channel [join [list figure ${kind}_drivers $count] \t]
}

# Record each clock's sinks
write_clock_sinks $channel {core_clk rx_clk}

# Record the Gray pointers' bits at their first synchronizer stage
write_pointer_bits $channel write_gray rx_clk [get_pins {u_write_pointer_sync.u_sync.stage[0]*/D}]
write_pointer_bits $channel read_gray core_clk [get_pins {u_read_pointer_sync.stage[0]*/D}]
close $channel
file rename -force $table.new $table
puts "measure: wrote $table"
