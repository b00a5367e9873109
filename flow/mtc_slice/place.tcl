source [file join [file dirname [info script]] setup.tcl]

flow_read_libs
flow_load floorplan
flow_read_sdc
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer

# pins where the first placement wants them
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pins.tcl]

# first placement with the pins in place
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

# boundary registers beside their pins
# The chain ports, with half a period each side, are left to the stitcher.
puts "port cells moved [flow_snap_port_registers {scan_*}]"
detailed_placement

# output registers in the fastest flavour
# An output keeps under 80 ps for clock to output and wire, which a regular
# threshold flop with its inverter does not reach at the slow corner.
puts "output port cells in SLVT [flow_port_flavour SL {scan_*}]"

# chains stitched on the legal placement, then the scan_en tree
source [file join [file dirname [info script]] scan.tcl]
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
