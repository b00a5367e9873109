source [file join [file dirname [info script]] setup.tcl]

flow_read_libs
flow_load floorplan
flow_read_sdc
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer

# pins in a fixed order, then the first placement
source [file join [file dirname [info script]] pins.tcl]
global_placement -density $place_density
flow_save place_initial

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
flow_report place_global
flow_save place_global

# electrical repair
repair_design
estimate_parasitics -placement
flow_save place_repaired

# strong, fast port registers
# An output keeps under 80 ps for clock to output and wire once its clock
# runs early, which only the x4 SLVT flop with an SLVT inverter reaches at
# the slow corner. Inputs take the x2 SLVT flop, whose setup is 4 ps
# shorter than LVT's at no cost in hold.
puts "output port cells swapped [flow_port_cells OUTPUT SDFHx4 SL {scan_*}]"
puts "input port registers swapped [flow_port_cells INPUT SDFHx2 SL {scan_*}]"

# input buffers
# Sign-off wants a buffer between every input and its logic. A small SLVT
# one also gives 10 to 15 ps at the slow corner, which holds the input past
# the register's hold time against the tree's early and late spread, where a
# hold cell would take the whole setup share.
set buffered_before [llength [[ord::get_db_block] getInsts]]
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_SL
set port_group [[ord::get_db_block] findGroup port_registers]
foreach inst [flow_port_registers] {
  if {[$inst getGroup] eq "NULL"} {
    $port_group addInst $inst
  }
}
puts "input buffers [expr {[llength [[ord::get_db_block] getInsts]] - $buffered_before}]"

# boundary registers beside their pins
# Pins stand closer than a register is wide, so successive pins take turns
# over three lanes across the strip. The chain ports, with half a period each
# side, are left to the stitcher.
puts "port cells moved [flow_snap_port_registers {scan_*} 3 [expr {$strip_width / 3}]]"
detailed_placement

# chains stitched on the legal placement, then the scan_en tree
source [file join [file dirname [info script]] scan.tcl]

# port registers keep their cell through repair
foreach inst [flow_port_registers] {
  if {[flow_is_register $inst]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
flow_save place_stitched

# setup repair and legal placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
flow_report placed
flow_save placed
