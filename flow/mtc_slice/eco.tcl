source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load routed
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# one repair round on the routed layout
# Only new and resized cells move, and only the nets they touch are routed
# again.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
detailed_placement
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
