source [file join [file dirname [info script]] setup.tcl]

flow_read_libs
flow_load placed
flow_read_sdc
set_routing_layers -signal $min_layer-$max_layer

# global route of the placed top, for the spine's congestion
global_route -allow_congestion -verbose -congestion_report_file [flow_path congestion_markers.rpt] \
  {*}[flow_options global_route]

# timing on the routes' own layers, which the placement estimate averages
estimate_parasitics -global_routing
flow_report global_route
