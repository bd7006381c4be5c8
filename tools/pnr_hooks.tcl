# Place-and-route steps of the tool's own

# List the failing registers and ports, and where their time goes
proc hook_report_placed {} {
    report_failing_paths -format tsv -file $::build_dir/reports/placed_failing.tsv
}

# Buffer the ports held by case analysis, such as scan_en
proc hook_repair_held_ports {} {
    repair_design -case_ports
}
