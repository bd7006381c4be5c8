# elara_eom constraints

source /opt/signoff/sdc.tcl

# Take the mode, func unless SIGNOFF_MODE names shift
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set lane_numbers {0 1 2 3 4 5 6 7}

# Clocks
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 20 [get_clocks scan_clk]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk]
    set core_clock scan_clk
    set apb_clock scan_clk
    foreach lane $lane_numbers {
        set rx_clock($lane) scan_clk
    }
} else {
    create_clock -name core_clk -period 709 [get_ports core_clk]
    set_clock_uncertainty -setup 20 [get_clocks core_clk]
    set_clock_uncertainty -hold 8 [get_clocks core_clk]
    create_clock -name apb_clk -period 5000 [get_ports apb_clk]
    set_clock_uncertainty -setup 150 [get_clocks apb_clk]
    set_clock_uncertainty -hold 8 [get_clocks apb_clk]
    foreach lane $lane_numbers {
        create_clock -name rx_clk$lane -period 1204.5 [get_ports rx_clk$lane]
        set_clock_uncertainty -setup 30 [get_clocks rx_clk$lane]
        set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
        set rx_clock($lane) rx_clk$lane
    }
    set core_clock core_clk
    set apb_clock apb_clk
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the mode at the clock muxes, clock gates and scan flops
# In shift mode the functional clocks are held idle behind their muxes.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports {core_clk apb_clk rx_clk*}]
} else {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Scan clock in func mode
# In func mode scan_clk is held idle, as the functional clocks are in shift
# mode: scan_mode selects the functional clock at every clock mux of both
# levels, so scan_clk clocks no register in func mode.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_clk]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories have a typical view only, so they take a 10% derate.
# Their setup and hold checks are margins, so both grow by 10%: the late
# derate scales the setup checks and the early one the hold checks.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -early -cell_check 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# APB and interrupt, west edge
# The top has apb_clk registers of its own, so the budgets count from their
# mean clock arrival.
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}[at_mean_arrival $apb_clock] -max 2500 $apb_inputs
set_input_delay {*}[at_mean_arrival $apb_clock] -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}[at_mean_arrival $apb_clock] -max 2750 $apb_outputs
set_output_delay {*}[at_mean_arrival $apb_clock] -min 0 $apb_outputs

# Lane monitor ports, south edge
# The top has no rx_clk registers: every mon and phase port runs through its
# buffer to its lane's pin, whose own constraints time it against the lane's
# rx_clk pin, so in func mode they count from the rx_clk port. In shift mode
# they count from the mean scan_clk arrival at the top's registers, as the
# scan ports do. The lanes take scan_clk from a chain of repeaters along the
# lane row, which reaches lane 0 first and lane 7 about 320 ps later at the
# slow corner, so the early lanes would launch their phase outputs ahead of
# that mean: the last repairs put delay cells (scan_delay*) at the pins of
# those lanes, until their phase outputs hold against the mean. Until those
# cells stand, the layout steps time the phase outputs in shift mode from the
# scan_clk port, since their hold repair would otherwise pad the outputs at
# the cost of the same outputs' func setup.
set phase_from_mean [expr {$mode ne "shift" || [llength [get_cells -quiet scan_delay*]] > 0}]
foreach lane $lane_numbers {
    set monitor_inputs [get_ports "mon${lane}_valid mon${lane}_sample[*] mon${lane}_decision[*] mon${lane}_prior[*] mon${lane}_tag[*]"]
    set_input_delay {*}[at_mean_arrival $rx_clock($lane)] -max 480 $monitor_inputs
    set_input_delay {*}[at_mean_arrival $rx_clock($lane)] -min 0 $monitor_inputs
    if {$phase_from_mean} {
        set phase_clock [at_mean_arrival $rx_clock($lane)]
    } else {
        set phase_clock [list -clock scan_clk]
    }
    set phase_outputs [get_ports "phase${lane}_code[*] phase${lane}_load"]
    set_output_delay {*}$phase_clock -max 540 $phase_outputs
    set_output_delay {*}$phase_clock -min 0 $phase_outputs
}

# Scan port
# In functional mode the scan inputs are held idle.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# In functional mode a gate at the end of every chain, the lanes' and the
# top's own, holds its scan output at 0 while scan_mode is 0, so no path
# reaches these ports. They still get an output budget, so that every output
# is constrained: chain 44 that of the APB outputs, since it runs on apb_clk,
# and the others that of the lanes' core_clk outputs.
if {$mode ne "shift"} {
    set core_scan_outputs {}
    for {set chain 0} {$chain < 44} {incr chain} {
        lappend core_scan_outputs "scan_out\[$chain\]"
    }
    set core_scan_outputs [get_ports $core_scan_outputs]
    set_output_delay {*}[at_mean_arrival $core_clock] -max 354.5 $core_scan_outputs
    set_output_delay {*}[at_mean_arrival $core_clock] -min 0 $core_scan_outputs
    set_output_delay {*}[at_mean_arrival $apb_clock] -max 2750 [get_ports {scan_out[44]}]
    set_output_delay {*}[at_mean_arrival $apb_clock] -min 0 [get_ports {scan_out[44]}]
}
if {$mode eq "shift"} {
    set_input_delay {*}[at_mean_arrival scan_clk] -max 5000 [get_ports {scan_in[*]}]
    set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_in[*]}]
    set_output_delay {*}[at_mean_arrival scan_clk] -max 5000 [get_ports {scan_out[*]}]
    set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [get_ports {scan_out[*]}]
}

# Asynchronous resets
# Each raw reset enters only the first stages of synchronizers, here or in
# the lanes, so it gets a 600 ps bound and no hold check. The input delays
# only give the ports a clock, and the bound replaces the cycle. In shift
# mode the resets get the scan inputs' budget.
set reset_delay 0
if {$mode eq "shift"} {
    set reset_delay 5000
}
set_input_delay -clock $core_clock -max $reset_delay [get_ports core_rst_n]
set_input_delay -clock $core_clock -min 0 [get_ports core_rst_n]
set_input_delay -clock $apb_clock -max $reset_delay [get_ports apb_presetn]
set_input_delay -clock $apb_clock -min 0 [get_ports apb_presetn]
foreach lane $lane_numbers {
    set_input_delay -clock $rx_clock($lane) -max $reset_delay [get_ports rx_rst_n$lane]
    set_input_delay -clock $rx_clock($lane) -min 0 [get_ports rx_rst_n$lane]
}
set reset_ports [get_ports {core_rst_n apb_presetn rx_rst_n*}]
# Bound each raw reset to the first stages of its synchronizers, with no hold check
set_max_delay 600 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
# The tester holds every raw reset released while it shifts. Left free, a
# reset would be timed in shift from its 5 ns budget against the 600 ps
# bound, which no layout meets.
if {$mode eq "shift"} {
    set_case_analysis 1 $reset_ports
}

# Lane boundary in shift mode
# scan_en holds every scan flip-flop of the top and of the lanes on its scan
# input, so no data between the top's logic and a lane is captured in shift.
# The lanes take scan_clk on a branch of their own, well ahead of the top's
# registers, and hold padding on these paths would cost func mode its setup.
# The layout checks show every scan flip-flop of both levels taking SE from
# scan_en through buffers and inverter pairs only. The chains' own scan_in
# and scan_out pins stay timed, as do the monitor ports.
if {$mode eq "shift"} {
    set_false_path -through [get_pins {u_lane*/ctl_*}]
    set_false_path -through [get_pins {u_lane*/sts_* u_lane*/spill_*}]
}

# In shift mode both ends of every crossing below run on scan_clk, and
# scan_en holds each scan flip-flop on its scan input, so the data paths that
# these exceptions cover are never captured there.

# APB crossing toggles and resets
# The request and acknowledge toggles, both halves' resets and the interrupt
# each enter the first stage of an eom_sync from the other clock.
set apb_sync [get_pins {u_apb.u_sync.stage[0]*/D u_apb_core.u_sync.stage[0]*/D}]
set_max_delay 600 -ignore_clock_latency -to $apb_sync
set_false_path -hold -to $apb_sync

# APB crossing data
# The request fields are held from the request toggle until the acknowledge,
# and the response until the next request, so each is stable for several
# cycles of the reading clock and gets the same 600 ps bound.
set held_request [get_cells {u_apb.request_write* u_apb.request_addr[*]* u_apb.request_wdata[*]*}]
set taken_request [get_pins {u_apb_core.access_write*/D u_apb_core.access_addr[*]*/D u_apb_core.access_wdata[*]*/D}]
set_max_delay 600 -ignore_clock_latency -from $held_request -to $taken_request
set_false_path -hold -from $held_request -to $taken_request
set held_response [get_cells {u_regs.response_data[*]*}]
set taken_response [get_pins {u_apb.apb_prdata[*]*/D}]
set_max_delay 600 -ignore_clock_latency -from $held_response -to $taken_response
set_false_path -hold -from $held_response -to $taken_response
