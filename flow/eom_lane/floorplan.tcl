# eom_lane floorplan

source flow/eom_lane/setup.tcl

# Read the netlist
read_platform $macros
read_verilog $netlist
link_design $block

# Size the core for 62% after routing
# Each scan twin adds 0.0729 um2 to its flip-flop, and placement repair, the
# clock tree and hold buffers add about a tenth. The core is taller than wide
# (height 1.26 times the width), in whole sites and an even number of rows.
set routed_utilization 0.62
set growth 1.10
set aspect 1.26
set flops [llength [get_cells -filter "ref_name =~ DFF*"]]
set planned_area [expr {([cell_area] + 0.0729 * $flops) * $growth}]
set core_area [expr {$planned_area / $routed_utilization}]
set rows [expr {2 * int(ceil(sqrt($core_area * $aspect) / 0.54))}]
set sites [expr {int(ceil($core_area / ($rows * 0.27) / 0.054))}]
set margin 1.08
puts "core: $rows rows of $sites sites for [format %.0f $planned_area] um2 of cells"

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Place taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Place the pins: top interface north, monitor port south
set north {ctl_* sts_* spill_* core_clk core_rst_n scan_*}
set south {rx_clk rx_rst_n mon_* phase_*}
constrain_pins top $north
constrain_pins bottom $south
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Swap in scan flip-flops
set swapped [swap_scan_flops scan_en]
puts "scan flip-flops: $swapped"

# Read the constraints, which name the scan flip-flops now
read_sdc $sdc_file
run_hook after_sdc

source flow/eom_lane/pdn.tcl

report_design_area
save_stage floorplan
