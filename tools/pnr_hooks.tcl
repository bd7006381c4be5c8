# Place-and-route steps of the tool's own

# List the failing registers and ports, and where their time goes
proc hook_report_placed {} {
    report_failing_paths -format tsv -file $::build_dir/reports/placed_failing.tsv
}

# Buffer the ports held by case analysis, such as scan_en
proc hook_repair_held_ports {} {
    repair_design -case_ports
}

# Top level: layer ranges, failing paths of the later stages, routing
# checks and repair on extracted wires

# Keep nets to a range of routing layers, such as M6-M7
proc hook_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

proc hook_report_clocked {} {
    report_failing_paths -format tsv -file $::build_dir/reports/clocked_failing.tsv
}

proc hook_report_routed {} {
    report_failing_paths -format tsv -file $::build_dir/reports/routed_failing.tsv
}

proc hook_report_final {} {
    report_failing_paths -format tsv -file $::build_dir/reports/final_failing.tsv
}

# Count the routing violations that stand, routing nothing
proc hook_check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# Repair setup, hold and limits on extracted wires, rerouting each round
proc hook_repair_routed {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
}
