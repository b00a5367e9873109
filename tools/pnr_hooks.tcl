# Port paths have a small share of the cycle, so repair may spend area on
# them and close every end within reach.
set ::flow_hooks(loaded) {
  set_opt_config -area_per_period 20 -close_reachable 1
}

# Clock latencies set on register pins before the tree are built as skew.
set ::flow_options(cts) {-max_skew 50 -max_slew 55 -latency_as_skew}

# The global router may lend an overfull die closer tracks on the upper
# layers, which the detailed router cannot keep to: hold it to the tracks.
set ::flow_options(global_route) {-keep_to_tracks}

# routability of the placed top, judged on a copy before the tree
set ::flow_hooks(placed) {
  puts "routable [check_routability -keep_to_tracks -report_file [flow_path reports/routability.rpt]]"
}

# markers that the detailed router leaves, mended in place
set ::flow_hooks(routed) {
  puts "route markers left [finish_route]"
}
