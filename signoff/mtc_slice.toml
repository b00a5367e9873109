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
  ["M6", 19.750, 1.153],
  ["M6", 19.750, 5.473],
  ["M6", 19.750, 9.793],
  ["M6", 19.750, 14.113],
  ["M6", 19.750, 18.433],
  ["M6", 19.750, 22.753],
  ["M6", 19.750, 27.073],
  ["M6", 19.750, 31.393],
  ["M6", 19.750, 35.713],
  ["M6", 19.750, 40.033],
  ["M6", 19.750, 44.353],
  ["M6", 19.750, 48.673],
  ["M6", 19.750, 52.993],
  ["M6", 19.750, 57.313],
  ["M6", 19.750, 61.633],
  ["M6", 19.750, 65.953],
  ["M6", 19.750, 70.273],
  ["M6", 19.750, 74.593],
  ["M6", 19.750, 78.913],
  ["M6", 19.750, 83.233],
  ["M6", 19.750, 87.553],
  ["M6", 19.750, 91.873],
  ["M6", 19.750, 96.193],
  ["M6", 19.750, 100.513],
  ["M6", 19.750, 104.833],
  ["M6", 19.750, 109.153],
  ["M6", 19.750, 113.473],
  ["M6", 19.750, 117.793],
  ["M6", 19.750, 122.113],
  ["M6", 19.750, 126.433],
  ["M6", 19.750, 130.753],
  ["M6", 19.750, 135.073],
  ["M6", 19.750, 139.393],
  ["M6", 19.750, 143.713],
  ["M6", 19.750, 148.033],
  ["M6", 19.750, 152.353],
  ["M6", 19.750, 156.673],
  ["M6", 19.750, 160.993],
  ["M6", 19.750, 165.313],
  ["M6", 19.750, 169.633],
  ["M6", 19.750, 173.953],
  ["M6", 59.250, 1.153],
  ["M6", 59.250, 5.473],
  ["M6", 59.250, 9.793],
  ["M6", 59.250, 14.113],
  ["M6", 59.250, 18.433],
  ["M6", 59.250, 22.753],
  ["M6", 59.250, 27.073],
  ["M6", 59.250, 31.393],
  ["M6", 59.250, 35.713],
  ["M6", 59.250, 40.033],
  ["M6", 59.250, 44.353],
  ["M6", 59.250, 48.673],
  ["M6", 59.250, 52.993],
  ["M6", 59.250, 57.313],
  ["M6", 59.250, 61.633],
  ["M6", 59.250, 65.953],
  ["M6", 59.250, 70.273],
  ["M6", 59.250, 74.593],
  ["M6", 59.250, 78.913],
  ["M6", 59.250, 83.233],
  ["M6", 59.250, 87.553],
  ["M6", 59.250, 91.873],
  ["M6", 59.250, 96.193],
  ["M6", 59.250, 100.513],
  ["M6", 59.250, 104.833],
  ["M6", 59.250, 109.153],
  ["M6", 59.250, 113.473],
  ["M6", 59.250, 117.793],
  ["M6", 59.250, 122.113],
  ["M6", 59.250, 126.433],
  ["M6", 59.250, 130.753],
  ["M6", 59.250, 135.073],
  ["M6", 59.250, 139.393],
  ["M6", 59.250, 143.713],
  ["M6", 59.250, 148.033],
  ["M6", 59.250, 152.353],
  ["M6", 59.250, 156.673],
  ["M6", 59.250, 160.993],
  ["M6", 59.250, 165.313],
  ["M6", 59.250, 169.633],
  ["M6", 59.250, 173.953],
  ["M6", 98.750, 1.153],
  ["M6", 98.750, 5.473],
  ["M6", 98.750, 9.793],
  ["M6", 98.750, 14.113],
  ["M6", 98.750, 18.433],
  ["M6", 98.750, 22.753],
  ["M6", 98.750, 27.073],
  ["M6", 98.750, 31.393],
  ["M6", 98.750, 35.713],
  ["M6", 98.750, 40.033],
  ["M6", 98.750, 44.353],
  ["M6", 98.750, 48.673],
  ["M6", 98.750, 52.993],
  ["M6", 98.750, 57.313],
  ["M6", 98.750, 61.633],
  ["M6", 98.750, 65.953],
  ["M6", 98.750, 70.273],
  ["M6", 98.750, 74.593],
  ["M6", 98.750, 78.913],
  ["M6", 98.750, 83.233],
  ["M6", 98.750, 87.553],
  ["M6", 98.750, 91.873],
  ["M6", 98.750, 96.193],
  ["M6", 98.750, 100.513],
  ["M6", 98.750, 104.833],
  ["M6", 98.750, 109.153],
  ["M6", 98.750, 113.473],
  ["M6", 98.750, 117.793],
  ["M6", 98.750, 122.113],
  ["M6", 98.750, 126.433],
  ["M6", 98.750, 130.753],
  ["M6", 98.750, 135.073],
  ["M6", 98.750, 139.393],
  ["M6", 98.750, 143.713],
  ["M6", 98.750, 148.033],
  ["M6", 98.750, 152.353],
  ["M6", 98.750, 156.673],
  ["M6", 98.750, 160.993],
  ["M6", 98.750, 165.313],
  ["M6", 98.750, 169.633],
  ["M6", 98.750, 173.953],
  ["M6", 138.250, 1.153],
  ["M6", 138.250, 5.473],
  ["M6", 138.250, 9.793],
  ["M6", 138.250, 14.113],
  ["M6", 138.250, 18.433],
  ["M6", 138.250, 22.753],
  ["M6", 138.250, 27.073],
  ["M6", 138.250, 31.393],
  ["M6", 138.250, 35.713],
  ["M6", 138.250, 40.033],
  ["M6", 138.250, 44.353],
  ["M6", 138.250, 48.673],
  ["M6", 138.250, 52.993],
  ["M6", 138.250, 57.313],
  ["M6", 138.250, 61.633],
  ["M6", 138.250, 65.953],
  ["M6", 138.250, 70.273],
  ["M6", 138.250, 74.593],
  ["M6", 138.250, 78.913],
  ["M6", 138.250, 83.233],
  ["M6", 138.250, 87.553],
  ["M6", 138.250, 91.873],
  ["M6", 138.250, 96.193],
  ["M6", 138.250, 100.513],
  ["M6", 138.250, 104.833],
  ["M6", 138.250, 109.153],
  ["M6", 138.250, 113.473],
  ["M6", 138.250, 117.793],
  ["M6", 138.250, 122.113],
  ["M6", 138.250, 126.433],
  ["M6", 138.250, 130.753],
  ["M6", 138.250, 135.073],
  ["M6", 138.250, 139.393],
  ["M6", 138.250, 143.713],
  ["M6", 138.250, 148.033],
  ["M6", 138.250, 152.353],
  ["M6", 138.250, 156.673],
  ["M6", 138.250, 160.993],
  ["M6", 138.250, 165.313],
  ["M6", 138.250, 169.633],
  ["M6", 138.250, 173.953],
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
