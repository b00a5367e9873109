kind = "block"
kit = "asap7"
cells = 70000                     # twice the estimate of 35,000 cells per slice

[limits]
ir_drop_pct = 1.0                 # the slice's share of the 3% per rail; the top has the other 2%

[routing]
top_layer = "M6"                  # slices route on M1 to M6
top_supply_layer = "M6"           # M7 belongs to the top, M8 and M9 carry the top's power

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x28 = 1.5 }   # sram power estimates for static drop

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6667                # 1.50 GHz
uncertainty_ns = [0.008, 0.020]   # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# outline at 62% utilization: 8,778 um2 of srams and about 8,650 um2 of cells
[[goal]]
figure = "die_area_um2"
min = 27600
max = 28600
