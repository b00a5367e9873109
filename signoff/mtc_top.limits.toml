kind = "block"
kit = "asap7"
cells = 70000                     # twice the estimate of 35,000 cells at the top

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% per rail; a slice has the other 1%

[routing]
top_layer = "M7"                  # the top routes to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[timing]
max_delay_ns = 0.6667             # crossings and asynchronous inputs within one core clock period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6667                # 1.50 GHz
uncertainty_ns = [0.008, 0.020]   # hold, setup

[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 10.0                  # register port, 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# top edge: traversal units abut
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.233]
output_ns = [0.0, 0.233]

# bottom edge: micromesh decoder
[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# BVH node bus, enters at the bottom edge and leaves at the top edge
[[timing.port]]
name = ["bvh_in_*", "bvh_out_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# register port, bottom edge
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload, uniform keys and 70% hits
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 3000

# hit latency without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# outline about twice as tall as wide: slices at 62% either side of a 210 um spine
[[goal]]
figure = "die_area_um2"
max = 480000
