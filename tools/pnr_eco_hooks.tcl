# repair on extracted wires after the ECO's own edits: each round routes and
# extracts again, and a round that loses is taken back
set ::flow_hooks(eco_routed) {
  repair_routed_timing -setup_margin 5 -hold_margin 5 \
    -extract_args [list -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
}
