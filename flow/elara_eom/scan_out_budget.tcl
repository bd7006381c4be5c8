# elara_eom probe: the lanes' scan outputs against a one-cycle func budget
#
# Func mode gives scan_out[0] to scan_out[39] no output delay (the lanes'
# chains drive them). This session puts one on each, a whole cycle of the
# clock of the chain's last flip-flop from that clock's mean arrival, as the
# top's own chains have: lane L drives scan_out[5L] to [5L+3] from its
# core_clk chains and scan_out[5L+4] from its rx_clk chain. It reads the
# flow's extraction of a stage and writes each output's slack at the slow
# corner and the worst path. It changes no database.

source flow/elara_eom/setup.tcl
set ::clock_tree_built 1
set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
open_top_stage $stage
read_modes
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set outputs {}
for {set index 0} {$index < 40} {incr index} {
    lappend outputs "scan_out\[$index\]"
}
set ports [get_ports $outputs]
for {set index 0} {$index < 40} {incr index} {
    set clock [expr {$index % 5 == 4 ? "rx_clk[expr {$index / 5}]" : "core_clk"}]
    set port [get_ports "scan_out\[$index\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max 0 $port
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
}
set report $build_dir/reports/${stage}_scan_out_budget.txt
set channel [open $report w]
foreach name $outputs {
    set slack [get_property [get_ports $name] slack_max]
    puts $channel [format "%-14s %9.1f" $name $slack]
}
close $channel
report_checks -path_delay max -to $ports -scenes slow -format full_clock_expanded -fields {cap slew} -digits 1 >> $report
puts "scan_out_budget: slack of each output at SS in $report"
