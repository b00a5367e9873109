include = "signoff/mtc_slice.limits.toml"
design = "designs/mtc_slice.json"

[files]
synth = "build/mtc_slice/synth/mtc_slice.v"
def = "build/mtc_slice/final.def"
gds = "build/mtc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# Feed points where the top's M7 straps cross the slice's M6 straps, as the
# top places them (VDD at 1/8, 3/8, 5/8 and 7/8 of the slice width, VSS at
# 1/4, 1/2 and 3/4), printed by scripts/power_sources.py from the routed DEF.
[power]
# 287 crossings of the top's M7 straps with the slice's M6 straps, slice width 158 um
sources.VDD = [
  ["M6", 19.750, 0.897],
  ["M6", 19.750, 5.217],
  ["M6", 19.750, 9.537],
  ["M6", 19.750, 13.857],
  ["M6", 19.750, 18.177],
  ["M6", 19.750, 22.497],
  ["M6", 19.750, 26.817],
  ["M6", 19.750, 31.137],
  ["M6", 19.750, 35.457],
  ["M6", 19.750, 39.777],
  ["M6", 19.750, 44.097],
  ["M6", 19.750, 48.417],
  ["M6", 19.750, 52.737],
  ["M6", 19.750, 57.057],
  ["M6", 19.750, 61.377],
  ["M6", 19.750, 65.697],
  ["M6", 19.750, 70.017],
  ["M6", 19.750, 74.337],
  ["M6", 19.750, 78.657],
  ["M6", 19.750, 82.977],
  ["M6", 19.750, 87.297],
  ["M6", 19.750, 91.617],
  ["M6", 19.750, 95.937],
  ["M6", 19.750, 100.257],
  ["M6", 19.750, 104.577],
  ["M6", 19.750, 108.897],
  ["M6", 19.750, 113.217],
  ["M6", 19.750, 117.537],
  ["M6", 19.750, 121.857],
  ["M6", 19.750, 126.177],
  ["M6", 19.750, 130.497],
  ["M6", 19.750, 134.817],
  ["M6", 19.750, 139.137],
  ["M6", 19.750, 143.457],
  ["M6", 19.750, 147.777],
  ["M6", 19.750, 152.097],
  ["M6", 19.750, 156.417],
  ["M6", 19.750, 160.737],
  ["M6", 19.750, 165.057],
  ["M6", 19.750, 169.377],
  ["M6", 19.750, 173.697],
  ["M6", 59.250, 0.897],
  ["M6", 59.250, 5.217],
  ["M6", 59.250, 9.537],
  ["M6", 59.250, 13.857],
  ["M6", 59.250, 18.177],
  ["M6", 59.250, 22.497],
  ["M6", 59.250, 26.817],
  ["M6", 59.250, 31.137],
  ["M6", 59.250, 35.457],
  ["M6", 59.250, 39.777],
  ["M6", 59.250, 44.097],
  ["M6", 59.250, 48.417],
  ["M6", 59.250, 52.737],
  ["M6", 59.250, 57.057],
  ["M6", 59.250, 61.377],
  ["M6", 59.250, 65.697],
  ["M6", 59.250, 70.017],
  ["M6", 59.250, 74.337],
  ["M6", 59.250, 78.657],
  ["M6", 59.250, 82.977],
  ["M6", 59.250, 87.297],
  ["M6", 59.250, 91.617],
  ["M6", 59.250, 95.937],
  ["M6", 59.250, 100.257],
  ["M6", 59.250, 104.577],
  ["M6", 59.250, 108.897],
  ["M6", 59.250, 113.217],
  ["M6", 59.250, 117.537],
  ["M6", 59.250, 121.857],
  ["M6", 59.250, 126.177],
  ["M6", 59.250, 130.497],
  ["M6", 59.250, 134.817],
  ["M6", 59.250, 139.137],
  ["M6", 59.250, 143.457],
  ["M6", 59.250, 147.777],
  ["M6", 59.250, 152.097],
  ["M6", 59.250, 156.417],
  ["M6", 59.250, 160.737],
  ["M6", 59.250, 165.057],
  ["M6", 59.250, 169.377],
  ["M6", 59.250, 173.697],
  ["M6", 98.750, 0.897],
  ["M6", 98.750, 5.217],
  ["M6", 98.750, 9.537],
  ["M6", 98.750, 13.857],
  ["M6", 98.750, 18.177],
  ["M6", 98.750, 22.497],
  ["M6", 98.750, 26.817],
  ["M6", 98.750, 31.137],
  ["M6", 98.750, 35.457],
  ["M6", 98.750, 39.777],
  ["M6", 98.750, 44.097],
  ["M6", 98.750, 48.417],
  ["M6", 98.750, 52.737],
  ["M6", 98.750, 57.057],
  ["M6", 98.750, 61.377],
  ["M6", 98.750, 65.697],
  ["M6", 98.750, 70.017],
  ["M6", 98.750, 74.337],
  ["M6", 98.750, 78.657],
  ["M6", 98.750, 82.977],
  ["M6", 98.750, 87.297],
  ["M6", 98.750, 91.617],
  ["M6", 98.750, 95.937],
  ["M6", 98.750, 100.257],
  ["M6", 98.750, 104.577],
  ["M6", 98.750, 108.897],
  ["M6", 98.750, 113.217],
  ["M6", 98.750, 117.537],
  ["M6", 98.750, 121.857],
  ["M6", 98.750, 126.177],
  ["M6", 98.750, 130.497],
  ["M6", 98.750, 134.817],
  ["M6", 98.750, 139.137],
  ["M6", 98.750, 143.457],
  ["M6", 98.750, 147.777],
  ["M6", 98.750, 152.097],
  ["M6", 98.750, 156.417],
  ["M6", 98.750, 160.737],
  ["M6", 98.750, 165.057],
  ["M6", 98.750, 169.377],
  ["M6", 98.750, 173.697],
  ["M6", 138.250, 0.897],
  ["M6", 138.250, 5.217],
  ["M6", 138.250, 9.537],
  ["M6", 138.250, 13.857],
  ["M6", 138.250, 18.177],
  ["M6", 138.250, 22.497],
  ["M6", 138.250, 26.817],
  ["M6", 138.250, 31.137],
  ["M6", 138.250, 35.457],
  ["M6", 138.250, 39.777],
  ["M6", 138.250, 44.097],
  ["M6", 138.250, 48.417],
  ["M6", 138.250, 52.737],
  ["M6", 138.250, 57.057],
  ["M6", 138.250, 61.377],
  ["M6", 138.250, 65.697],
  ["M6", 138.250, 70.017],
  ["M6", 138.250, 74.337],
  ["M6", 138.250, 78.657],
  ["M6", 138.250, 82.977],
  ["M6", 138.250, 87.297],
  ["M6", 138.250, 91.617],
  ["M6", 138.250, 95.937],
  ["M6", 138.250, 100.257],
  ["M6", 138.250, 104.577],
  ["M6", 138.250, 108.897],
  ["M6", 138.250, 113.217],
  ["M6", 138.250, 117.537],
  ["M6", 138.250, 121.857],
  ["M6", 138.250, 126.177],
  ["M6", 138.250, 130.497],
  ["M6", 138.250, 134.817],
  ["M6", 138.250, 139.137],
  ["M6", 138.250, 143.457],
  ["M6", 138.250, 147.777],
  ["M6", 138.250, 152.097],
  ["M6", 138.250, 156.417],
  ["M6", 138.250, 160.737],
  ["M6", 138.250, 165.057],
  ["M6", 138.250, 169.377],
  ["M6", 138.250, 173.697],
]
sources.VSS = [
  ["M6", 39.500, 0.513],
  ["M6", 39.500, 4.833],
  ["M6", 39.500, 9.153],
  ["M6", 39.500, 13.473],
  ["M6", 39.500, 17.793],
  ["M6", 39.500, 22.113],
  ["M6", 39.500, 26.433],
  ["M6", 39.500, 30.753],
  ["M6", 39.500, 35.073],
  ["M6", 39.500, 39.393],
  ["M6", 39.500, 43.713],
  ["M6", 39.500, 48.033],
  ["M6", 39.500, 52.353],
  ["M6", 39.500, 56.673],
  ["M6", 39.500, 60.993],
  ["M6", 39.500, 65.313],
  ["M6", 39.500, 69.633],
  ["M6", 39.500, 73.953],
  ["M6", 39.500, 78.273],
  ["M6", 39.500, 82.593],
  ["M6", 39.500, 86.913],
  ["M6", 39.500, 91.233],
  ["M6", 39.500, 95.553],
  ["M6", 39.500, 99.873],
  ["M6", 39.500, 104.193],
  ["M6", 39.500, 108.513],
  ["M6", 39.500, 112.833],
  ["M6", 39.500, 117.153],
  ["M6", 39.500, 121.473],
  ["M6", 39.500, 125.793],
  ["M6", 39.500, 130.113],
  ["M6", 39.500, 134.433],
  ["M6", 39.500, 138.753],
  ["M6", 39.500, 143.073],
  ["M6", 39.500, 147.393],
  ["M6", 39.500, 151.713],
  ["M6", 39.500, 156.033],
  ["M6", 39.500, 160.353],
  ["M6", 39.500, 164.673],
  ["M6", 39.500, 168.993],
  ["M6", 39.500, 173.313],
  ["M6", 79.000, 0.513],
  ["M6", 79.000, 4.833],
  ["M6", 79.000, 9.153],
  ["M6", 79.000, 13.473],
  ["M6", 79.000, 17.793],
  ["M6", 79.000, 22.113],
  ["M6", 79.000, 26.433],
  ["M6", 79.000, 30.753],
  ["M6", 79.000, 35.073],
  ["M6", 79.000, 39.393],
  ["M6", 79.000, 43.713],
  ["M6", 79.000, 48.033],
  ["M6", 79.000, 52.353],
  ["M6", 79.000, 56.673],
  ["M6", 79.000, 60.993],
  ["M6", 79.000, 65.313],
  ["M6", 79.000, 69.633],
  ["M6", 79.000, 73.953],
  ["M6", 79.000, 78.273],
  ["M6", 79.000, 82.593],
  ["M6", 79.000, 86.913],
  ["M6", 79.000, 91.233],
  ["M6", 79.000, 95.553],
  ["M6", 79.000, 99.873],
  ["M6", 79.000, 104.193],
  ["M6", 79.000, 108.513],
  ["M6", 79.000, 112.833],
  ["M6", 79.000, 117.153],
  ["M6", 79.000, 121.473],
  ["M6", 79.000, 125.793],
  ["M6", 79.000, 130.113],
  ["M6", 79.000, 134.433],
  ["M6", 79.000, 138.753],
  ["M6", 79.000, 143.073],
  ["M6", 79.000, 147.393],
  ["M6", 79.000, 151.713],
  ["M6", 79.000, 156.033],
  ["M6", 79.000, 160.353],
  ["M6", 79.000, 164.673],
  ["M6", 79.000, 168.993],
  ["M6", 79.000, 173.313],
  ["M6", 118.500, 0.513],
  ["M6", 118.500, 4.833],
  ["M6", 118.500, 9.153],
  ["M6", 118.500, 13.473],
  ["M6", 118.500, 17.793],
  ["M6", 118.500, 22.113],
  ["M6", 118.500, 26.433],
  ["M6", 118.500, 30.753],
  ["M6", 118.500, 35.073],
  ["M6", 118.500, 39.393],
  ["M6", 118.500, 43.713],
  ["M6", 118.500, 48.033],
  ["M6", 118.500, 52.353],
  ["M6", 118.500, 56.673],
  ["M6", 118.500, 60.993],
  ["M6", 118.500, 65.313],
  ["M6", 118.500, 69.633],
  ["M6", 118.500, 73.953],
  ["M6", 118.500, 78.273],
  ["M6", 118.500, 82.593],
  ["M6", 118.500, 86.913],
  ["M6", 118.500, 91.233],
  ["M6", 118.500, 95.553],
  ["M6", 118.500, 99.873],
  ["M6", 118.500, 104.193],
  ["M6", 118.500, 108.513],
  ["M6", 118.500, 112.833],
  ["M6", 118.500, 117.153],
  ["M6", 118.500, 121.473],
  ["M6", 118.500, 125.793],
  ["M6", 118.500, 130.113],
  ["M6", 118.500, 134.433],
  ["M6", 118.500, 138.753],
  ["M6", 118.500, 143.073],
  ["M6", 118.500, 147.393],
  ["M6", 118.500, 151.713],
  ["M6", 118.500, 156.033],
  ["M6", 118.500, 160.353],
  ["M6", 118.500, 164.673],
  ["M6", 118.500, 168.993],
  ["M6", 118.500, 173.313],
]

# The chains run at half a period each side of a link in the functional mode
# and at half the shift period while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3333]
output_ns = [0.0, 0.3333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every other port has 100 ps inside the slice, and inputs hold for 50 ps
# after the mean clock arrival (the spine's hold share).
[[timing.port]]
name = "*"
input_ns = [0.05, 0.5667]
output_ns = [0.0, 0.5667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
