source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load cts
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded

# global route
# A quarter of each layer's tracks is kept back for the pins and vias that
# the global router does not see.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_report_file [flow_path reports/congestion.rpt]
estimate_parasitics -global_routing
flow_report global_route
flow_save global_route

# detailed route
detailed_route -output_drc [flow_path reports/route_drc.rpt] -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -droute_end_iter 64
filler_placement [flow_env FLOW_FILL_CELLS]
check_placement

# supplies of every cell added since the floorplan, the chain end buffers
# among them
global_connect

flow_save routed
write_verilog [flow_path routed.v]
extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
flow_report routed
flow_clock_report routed
flow_clock_sinks routed
