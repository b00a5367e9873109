source [file join [file dirname [info script]] setup.tcl]

flow_read_libs
flow_load floorplan
flow_read_sdc
set_dont_use [flow_env FLOW_DONT_USE]
# the scan flops are in place, and repair may size them
unset_dont_use {SDFH*}
set_routing_layers -signal $min_layer-$max_layer

# room around the station registers
# Thousands of lane registers sit where the spine meets the head strip and at
# the mid station, and their pins crowd the tracks there. Padding spreads them.
set_placement_padding -masters [get_lib_cells */SDFH*] -left $register_padding -right $register_padding

# strong port registers
# Outputs take the x4 flop and inputs the x2, and inputs get a buffer each.
# Only the input registers move to their pins. Each return port register is
# fed by a merge of three slice lanes, so moving it to its pin would stretch
# three wires a bit across the spine instead of one (the routability check
# counted 89k overfull tracks that way against 17k); the output registers,
# the BVH station's among them, stay where placement puts them.
set port_skip {scan_* clk_* rst_*}
puts "output port cells swapped [flow_port_cells OUTPUT SDFHx4 L $port_skip]"
puts "input port registers swapped [flow_port_cells INPUT SDFHx2 L $port_skip]"
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
set snap_skip $port_skip
foreach port [get_ports -quiet * -filter "direction == output"] {
  lappend snap_skip [string map {[ \\[ ] \\]} [get_full_name $port]]
}

# first placement for the chain order
global_placement -density $place_density

# port cells beside their pins
# Pins stand about 0.17 um apart, so successive pins take turns over eight
# lanes. The cells stay fixed through the timing-driven placement, and the
# chains are stitched with them in place.
puts "port cells moved [flow_snap_port_registers $snap_skip 8 1.08]"
detailed_placement
set port_cells $::flow_snapped
foreach inst $port_cells {
  $inst setPlacementStatus FIRM
}
flow_save place_initial

source [file join [file dirname [info script]] scan.tcl]

# timing-driven placement with the chains in place
global_placement -timing_driven -incremental -density $place_density
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
flow_report place_global
flow_save place_global

# electrical repair, scan_en tree included
# Repair buffers on nets that cross a slice land beside the spine, so the
# cells are made legal before the timing repair sees them.
repair_design
detailed_placement
estimate_parasitics -placement
flow_report place_repaired
flow_save place_repaired

# setup repair of the long spine wires, ahead of the clock tree
# The repair gives up early on a miss of over a tenth of the period, so it
# first runs against longer core periods and then against the real one.
foreach period $repair_periods {
  create_clock -name clk_core -period $period [get_ports clk_core]
  set_clock_uncertainty -setup 20 [get_clocks clk_core]
  repair_timing -setup -skip_pin_swap
}
flow_read_sdc
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement
flow_report placed
flow_hook placed
flow_save placed
