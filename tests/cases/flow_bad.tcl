# Placed lane with known faults

# Open the lane's placed stage, then write everything to the case's folder
source flow/eom_lane/setup.tcl
open_stage placed
set build_dir $::env(FLOW_BAD_DIR)
file mkdir $build_dir/reports

# Name a pin that does not exist
puts "flow_bad: a false path to a missing pin"
set_false_path -to [get_pins {u_missing_sync.stage[0]*/D}]

# Leave the receive clock's registers without a clock
puts "flow_bad: rx_clk deleted"
delete_clock [get_clocks rx_clk]

# Tighten the core clock until setup fails
puts "flow_bad: core_clk at 300 ps"
create_clock -name core_clk -period 300 [get_ports core_clk]

# Add a memory outside the die and another on top of it
puts "flow_bad: two memories, one outside the die and one overlapping it"
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/fakeram_256x128.lef
set block [ord::get_db_block]
set memory [[ord::get_db] findMaster fakeram_256x128]
set die [$block getDieArea]
set outside [odb::dbInst_create $block $memory bad_memory_outside]
$outside setLocation [expr {[$die xMax] - 1000}] [$die yMin]
$outside setPlacementStatus FIRM
set overlap [odb::dbInst_create $block $memory bad_memory_overlap]
$overlap setLocation [expr {[$die xMax] - 3000}] [$die yMin]
$overlap setPlacementStatus FIRM

# Leave a buffer off the supply and check the grid
puts "flow_bad: a buffer whose VDD pin the grid does not reach"
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_buffer]
$buffer setLocation 20000 20000
$buffer setPlacementStatus PLACED
add_global_connection -net VDD -inst_pattern {^bad_buffer$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDX$} -power
global_connect
foreach net {VDD VSS} {
    catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.txt}
}
catch {check_placement -verbose}

report_stage placed
save_stage placed
