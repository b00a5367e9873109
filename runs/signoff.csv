name,figure,value
mtc_slice,bench_hit_latency_cycles,10
mtc_slice,bench_hit_rate_pct,69
mtc_slice,bench_lookups_per_kcycle,3585
mtc_slice,cell_area_um2,8645.49
mtc_slice,core_area_um2,27634.9
mtc_slice,die_area_um2,27650
mtc_slice,excepted_endpoints,0
mtc_slice,exceptions,2
mtc_slice,hold_slack_ns,0.004407
mtc_slice,period_ns,0.6667
mtc_slice,power_mw,117.935
mtc_slice,setup_slack_ns,0.002605
mtc_slice,synth_cells,38921
mtc_slice,timed_endpoints,61400
mtc_slice,wire_length_um,607842
