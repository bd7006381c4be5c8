# Pin sides

# Keep the ports that match the patterns on one edge
proc constrain_pins {edge patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    set_io_pin_constraint -pin_names $names -region $edge:*
    return [llength $names]
}
