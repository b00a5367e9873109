source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

flow_read_libs {SS FF}
flow_load global_route
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# global route again, with every round it takes to clear the overflow
# An overflow that is left stands in the log and the report, and the detailed
# router's violation count then shows what it cost.
set_global_routing_layer_adjustment $min_layer-$max_layer [flow_env TOP_ROUTE_ADJUST 0]
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file [flow_path reports/route_congestion.rpt]

# detailed route
# The route ends after a fixed number of rounds, with its violations left, so
# that every run repeats exactly. The count stopped falling after the fifth.
detailed_route -output_drc [flow_path reports/route_drc.rpt] -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -droute_end_iter [flow_env TOP_ROUTE_ITERATIONS 64]
flow_hook routed
filler_placement [flow_env FLOW_FILL_CELLS]
check_placement

flow_save routed
write_verilog -remove_cells [concat [flow_env FLOW_TAP_CELL] [flow_env FLOW_FILL_CELLS]] [flow_path routed.v]
extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
flow_report routed
top_clock_report routed
