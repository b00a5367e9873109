source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

flow_read_libs {SS FF}
flow_load cts
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set clock_min_layer M4
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# global route
# The map is written even where tracks overflow, so that a failing layout
# still shows where.
set_global_routing_layer_adjustment $min_layer-$max_layer [flow_env TOP_ROUTE_ADJUST 0]
global_route -congestion_report_file [flow_path reports/congestion.rpt] -verbose -allow_congestion
estimate_parasitics -global_routing
flow_report global_route_first

# repair on the routes' own layers
global_route -start_incremental
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
flow_report global_route
top_clock_report global_route
flow_save global_route
