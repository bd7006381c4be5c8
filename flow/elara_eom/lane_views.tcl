# Lane views for the top

# Write the lane's abstract and its timing view at one corner, from the
# lane's placed database. Each corner runs in a session of its own, since a
# view written with several corners loaded takes the slow clock-to-output.
set corner $::env(LANE_CORNER)
set lane_db $::env(LANE_DB)
set out $::env(LANE_VIEWS)
file mkdir $out

# Read the kit at this corner only
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
}
read_db $lane_db
read_sdc constraints/eom_lane.sdc
source $platform/setRC.tcl

# Drop the ports' driving cells
# The top drives these pins itself, and a driving cell left in the model
# counts its delay into every arc of the port, clock pins included.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name eom_lane_$corner -cell_name eom_lane $out/eom_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/eom_lane.lef
}
puts "lane views: $out/eom_lane_$corner.lib from $lane_db"
