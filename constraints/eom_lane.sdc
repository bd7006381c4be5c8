# eom_lane constraints

source /opt/signoff/sdc.tcl

# Take the mode, func unless SIGNOFF_MODE names shift
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 20 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set core_clock scan_clk
    set rx_clock scan_clk
} else {
    create_clock -name core_clk -period 709 [get_ports core_clk]
    create_clock -name rx_clk -period 1204.5 [get_ports rx_clk]
    set_clock_uncertainty -setup 20 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]
    set_clock_uncertainty -setup 30 [get_clocks rx_clk]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk]
    set core_clock core_clk
    set rx_clock rx_clk
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the mode at the clock muxes, clock gates and scan flops
# In shift mode the functional clocks are held idle behind their muxes.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports {core_clk rx_clk}]
} else {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Monitor port, south edge
# The budgets count from the rx_clk pin, not from the registers' mean
# arrival, so that the lane itself pads hold for its own clock insertion.
set monitor_inputs [get_ports {mon_valid mon_sample[*] mon_decision[*] mon_prior[*] mon_tag[*]}]
set_input_delay -clock $rx_clock -max 480 $monitor_inputs
set_input_delay -clock $rx_clock -min 0 $monitor_inputs
set phase_outputs [get_ports {phase_code[*] phase_load}]
set_output_delay -clock $rx_clock -max 540 $phase_outputs
set_output_delay -clock $rx_clock -min 0 $phase_outputs

# Top interface, north edge
# Registered on both sides of the partition edge, so each side gets half of
# the core period (354.5 ps) from its flip-flop to the pin.
set core_budget [expr {709 / 2.0}]
set control_inputs [get_ports {ctl_*}]
set_input_delay {*}[at_mean_arrival $core_clock] -max $core_budget $control_inputs
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 $control_inputs
set top_outputs [get_ports {sts_* spill_*}]
set_output_delay {*}[at_mean_arrival $core_clock] -max $core_budget $top_outputs
set_output_delay {*}[at_mean_arrival $core_clock] -min 0 $top_outputs

# Scan port
# In functional mode the scan clock and inputs are held idle, and a gate at
# the end of each chain holds its scan output at 0 while scan_mode is 0, so
# no path reaches these ports. They keep the budget of the other outputs of
# their chain's clock all the same: chains 0 to 3 run on core_clk and chain 4
# on rx_clk.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
    set_output_delay {*}[at_mean_arrival $core_clock] -max $core_budget $core_scan_outputs
    set_output_delay {*}[at_mean_arrival $core_clock] -min 0 $core_scan_outputs
    set rx_scan_output [get_ports {scan_out[4]}]
    set_output_delay {*}[at_mean_arrival $rx_clock] -max 540 $rx_scan_output
    set_output_delay {*}[at_mean_arrival $rx_clock] -min 0 $rx_scan_output
}
if {$mode eq "shift"} {
    set_input_delay {*}[at_mean_arrival scan_clk] -max 5000 [get_ports {scan_in[*]}]
    set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}[at_mean_arrival scan_clk] -max 5000 [get_ports {scan_out[*]}]
    set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]
}

# Asynchronous resets
# Each raw reset enters only the first stages of its synchronizers, on both
# clocks, so it gets a 600 ps bound and no hold check. The input delays only
# give the ports a clock, and the bound replaces the cycle.
set_input_delay -clock $core_clock 0 [get_ports core_rst_n]
set_input_delay -clock $rx_clock 0 [get_ports rx_rst_n]
set reset_ports [get_ports {core_rst_n rx_rst_n}]
set_max_delay 600 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# In shift mode both ends of every crossing below run on scan_clk, and
# scan_en holds each scan flip-flop on its scan input, so the data paths that
# these exceptions cover are never captured there.

# Gray pointers of the elastic buffer
# Each bit is bounded to 600 ps from its register to the data pin of the
# first synchronizer stage, and has no hold check, because the two clocks
# are asynchronous. The scan input of that stage keeps its checks.
set write_pointer [get_cells {u_buffer_write.write_gray*}]
set write_pointer_sync [get_pins {u_write_pointer_sync.u_sync.stage[0]*/D}]
set_max_delay 600 -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync
set read_pointer [get_cells {u_buffer_read.read_gray*}]
set read_pointer_sync [get_pins {u_read_pointer_sync.stage[0]*/D}]
set_max_delay 600 -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# Single-bit synchronizers
# The enable, the phase request and done toggles and the two reset halves
# each enter the first stage of an eom_sync from the other clock.
set toggle_sync [get_pins {u_enable_sync.stage[0]*/D u_phase_apply.u_request.stage[0]*/D u_phase_request.u_done.stage[0]*/D
    u_reset_core.u_rx_half.stage[0]*/D u_reset_rx.u_core_half.stage[0]*/D}]
set_max_delay 600 -ignore_clock_latency -to $toggle_sync
set_false_path -hold -to $toggle_sync

# Held data across the clocks
# Buffer entries, the held phase code and the applied tag are stable for
# several cycles of the reading clock before the synchronized pointer or
# toggle lets them be read, so each path gets the same 600 ps bound.
set buffer_entries [get_cells {u_buffer_write.storage*}]
set buffer_slot [get_pins {u_buffer_read.slot[*]*/D}]
set_max_delay 600 -ignore_clock_latency -from $buffer_entries -to $buffer_slot
set_false_path -hold -from $buffer_entries -to $buffer_slot
set held_code [get_cells {u_phase_request.code_hold*}]
set applied_code [get_pins {u_ports_rx.phase_code*/D}]
set_max_delay 600 -ignore_clock_latency -from $held_code -to $applied_code
set_false_path -hold -from $held_code -to $applied_code
set held_tag [get_cells {u_phase_apply.applied_tag*}]
set reported_tag [get_pins {u_ports_core.sts_phase_tag*/D}]
set_max_delay 600 -ignore_clock_latency -from $held_tag -to $reported_tag
set_false_path -hold -from $held_tag -to $reported_tag
