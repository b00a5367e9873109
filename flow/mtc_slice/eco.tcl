source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load routed
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]

# late clock for input registers short of their share
# The tree builder places an input register up to about 15 ps before the
# mean, which a plain input (port, input buffer, register) cannot spare. Each
# input register with less than eco_setup_margin of setup slack gets a buffer
# of its own on its clock pin, as the reset-gated ones got at the tree, if
# the paths it launches can spare the buffer's delay and its hold can spare
# the 22 ps that the buffer costs at the fast corner and 5 ps more, which
# flat timing may read worse than the block alone. The setup margin covers
# the 2 ps or so by which this extraction and sign-off's differ.
set eco_setup_margin [flow_env SLICE_ECO_SETUP_MARGIN 3]
set eco_hold_budget [flow_env SLICE_ECO_HOLD_BUDGET 27]
set eco_launch_budget [flow_env SLICE_ECO_LAUNCH_BUDGET 25]
set lag_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
  foreach inst [flow_port_chain $bterm] {
    if {![flow_is_register $inst] || [lsearch -exact $lag_registers $inst] >= 0} continue
    set name [$inst getName]
    set setup [get_property [get_pins $name/D] slack_max]
    if {$setup >= $eco_setup_margin} continue
    set hold [get_property [get_pins $name/D] slack_min]
    set launch [get_property [get_pins $name/QN] slack_max]
    if {[string match input_clock_lag* [[[$inst findITerm CLK] getNet] getName]]} {
      puts [format "already lagged: %s, setup %.1f ps" $name $setup]
    } elseif {$hold < $eco_hold_budget || $launch < $eco_launch_budget} {
      puts [format "cannot lag %s: setup %.1f, hold %.1f, launch %.1f ps" $name $setup $hold $launch]
    } else {
      puts [format "lag %s: setup %.1f, hold %.1f, launch %.1f ps" $name $setup $hold $launch]
      lappend lag_registers $inst
    }
  }
}

# only the new buffers move
# The other cells are locked while the buffers are legalized, and the router
# then redoes only the nets whose pins changed.
remove_fillers
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
global_route -start_incremental
foreach inst $lag_registers {
  unset_dont_touch [get_cells [$inst getName]]
  insert_buffer -buffer_cell $input_clock_lag_cell -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name eco_clock_lag -net_name eco_clock_lag
  set_dont_touch [get_cells [$inst getName]]
}
puts "input registers clocked later through $input_clock_lag_cell: [llength $lag_registers]"

detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc [flow_path reports/eco_drc.rpt] -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer
filler_placement [flow_env FLOW_FILL_CELLS]
check_placement
global_connect

flow_save eco
write_verilog [flow_path eco.v]
extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
flow_report eco
flow_clock_report eco
flow_clock_sinks eco
