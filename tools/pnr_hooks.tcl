# Port paths have a small share of the cycle, so repair may spend area on
# them and close every end within reach.
set ::flow_hooks(loaded) {
  set_opt_config -area_per_period 20 -close_reachable 1
}

set ::flow_options(cts) {-max_skew 35 -max_slew 55}
