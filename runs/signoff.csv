name,figure,value
mtc_slice,bench_hit_latency_cycles,10
mtc_slice,bench_hit_rate_pct,69
mtc_slice,bench_lookups_per_kcycle,3620
mtc_slice,cell_area_um2,9015.09
mtc_slice,core_area_um2,28127.4
mtc_slice,die_area_um2,28160
mtc_slice,excepted_endpoints,0
mtc_slice,exceptions,2
mtc_slice,hold_slack_ns,0.001743
mtc_slice,period_ns,0.6667
mtc_slice,power_mw,118.745
mtc_slice,setup_slack_ns,-0.010729
mtc_slice,synth_cells,38837
mtc_slice,timed_endpoints,61400
mtc_slice,wire_length_um,622075
mtc_top,bench_hit_latency_cycles,10
mtc_top,bench_hit_rate_pct,70
mtc_top,bench_lookups_per_kcycle,3677
mtc_top,cell_area_um2,19270.8
mtc_top,core_area_um2,468010
mtc_top,die_area_um2,468402
mtc_top,excepted_endpoints,2576
mtc_top,exceptions,20
mtc_top,hold_slack_ns,-0.004987
mtc_top,max_delays_ns,0.6667
mtc_top,multicycles,29
mtc_top,period_ns,0.6667
mtc_top,power_mw,1166
mtc_top,setup_slack_ns,-0.050049
mtc_top,synth_cells,49469
mtc_top,timed_endpoints,86252
mtc_top,wire_length_um,7.16705e+06
