# Block synthesis

# Take the words of tools.mk: top, out, sdc, files, params, macros, threads
set option [dict merge {params {} macros {} threads 4} $argv]
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out
set_thread_count [dict get $option threads]

# Read the slow corner, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
    }
}
foreach lib [dict get $option macros] {
    read_liberty $lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar flops without a scan twin, scan flops, latches and the platform's crowded sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL with its parameter overrides
foreach override [dict get $option params] {
    read_rtl -parameter $override
}
read_rtl -top $top {*}[dict get $option files]
link_design

# Keep the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build for the block's clocks
# The inner stages guide the equivalence check and leave the netlist as it is.
read_sdc -read_dir /opt/signoff [dict get $option sdc]
synthesize -effort high -stages $out/stages

# Write reports and the netlist
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
