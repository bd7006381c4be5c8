# eom_lane layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# Show the signal and clock routing over the cells, without supplies and fill
set options {}
foreach control {{Nets/Power} {Nets/Ground} {Instances/Physical/Fill cell} {Misc/Instances/Pins}} {
    lappend options -display_option [list $control false]
}
save_image -width 480 {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
