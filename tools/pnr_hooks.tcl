# Port paths have a small share of the cycle, so repair may spend area on
# them and close every end within reach.
set ::flow_hooks(loaded) {
  set_opt_config -area_per_period 20 -close_reachable 1
}

# Clock latencies set on register pins before the tree are built as skew.
set ::flow_options(cts) {-max_skew 50 -max_slew 55 -latency_as_skew}
