# elara_eom power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Size the top straps
# M6 and M7 carry every lane's current to the lanes' M5 pins, so each rail
# takes 16% of both layers: the widest strap that the layers allow, at
# width / 0.16 on the 64 nm tracks.
set strap_width 0.544
set strap_pitch [snap_near [expr {$strap_width / 0.16}] 0.064]
puts "pdn: M6 and M7 straps $strap_width um at $strap_pitch um, [format %.1f [expr {100 * $strap_width / $strap_pitch}]]% of each layer a rail"

# Lay rails, M5 straps over the standard cells, and M6 and M7 over the whole die
# The M7 straps are the pins on which the chip grid lands. pdngen's own
# M6-M7 via arrays break the cut spacing, hence the cut pitch.
define_pdn_grid -name top -voltage_domains Core -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $strap_width -pitch $strap_pitch -offset 0.8 -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $strap_pitch -offset 0.8 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Join the lanes' M5 supply pins to the M6 straps
define_pdn_grid -name lanes -voltage_domains Core -macro -cells eom_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {M5 M6}

# Strap the memories' M4 supply pins on M5 and join them to M6
define_pdn_grid -name memories -voltage_domains Core -macro -cells $macros -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.txt
}
