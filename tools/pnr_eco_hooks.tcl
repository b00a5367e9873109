# repair on extracted wires after the ECO's own edits: each round routes and
# extracts again, and a round that loses is taken back
# The rounds route again after the report of the ECO's own route, so the
# markers are counted anew once they end, into the same report.
set ::flow_hooks(eco_routed) {
  repair_routed_timing -setup_margin 5 -hold_margin 5 \
    -extract_args [list -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
  detailed_route -check_only -output_drc [flow_path reports/eco_drc.rpt] \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
}
