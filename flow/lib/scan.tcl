# Scan flip-flops

# Replace every DFFHQN and DFFLQN by its SDFH or SDFL twin of the same size
# and threshold, under the same name. SE goes to the scan enable. Until the
# chains are stitched, SI takes the flop's own QN, so no input floats.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge size vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
        foreach pin {D CLK QN} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
        [$scan findITerm SI] connect [dict get $nets QN]
        [$scan findITerm SE] connect $enable_net
        incr count
    }
    return $count
}
