# elara_eom layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# Show the cells and macros, without the supply nets and taps
set options {}
foreach control {{Nets/Power} {Nets/Ground} {Instances/Physical/Endcap} {Misc/Instances/Pins}} {
    lappend options -display_option [list $control false]
}
# Show the density of the placement, or the routed wires
if {[info exists ::env(PICTURE_ROUTES)]} {
    lappend options -display_option {{Nets/Signal} true} -display_option {{Nets/Clock} true}
} else {
    lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
