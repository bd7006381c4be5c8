# elara_eom static drop estimate

source flow/elara_eom/setup.tcl
open_top_stage placed

# Give the layers the kit's sheet and cut resistances
# The platform's wire values are in kilohms per um at each layer's least
# width, and the technology LEF has none, so the grid solver needs them.
set tech [ord::get_db_tech]
set wire_values [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $wire_values] \n] {
    if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.Ee+-]+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$value * 1000 * [microns [$layer getWidth]]}]
    } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.Ee+-]+)} $line -> name value]} {
        [$tech findLayer $name] setResistance [expr {$value * 1000}]
    }
}
close $wire_values

# Take the lanes and memories at their planned power
set lane_power 0.025
foreach inst [instances_of eom_lane] {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
}
foreach {master power} {fakeram_256x128 0.003 fakeram7_256x256 0.005} {
    foreach inst [instances_of $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
}

# Feed each net at its bumps' points on M7
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/sources_$net.csv -voltage_file $build_dir/reports/drop_$net.csv
}
