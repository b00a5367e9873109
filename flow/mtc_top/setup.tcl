source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set design mtc_top
set ::mtc_scan_free 1

# outline and floorplan
# The die follows from the slice abstract unless TOP_WIDTH and TOP_HEIGHT are
# given: 488 x 959.84 um for slices of 128 x 220 um. The spine is 210 um wide,
# because at 130 and 170 um the global routes overflowed at its mouth under
# the head strip by 52,000 and 28,000 tracks.
set die_width [flow_env TOP_WIDTH]
set die_height [flow_env TOP_HEIGHT]
set spine_width [flow_env TOP_SPINE_WIDTH 210]
set macro_halo [flow_env TOP_SLICE_HALO 5.0]
set head_height [flow_env TOP_HEAD_HEIGHT 40]
set foot_height [flow_env TOP_FOOT_HEIGHT 25]
set edge_channel 6.0
set pair_channel 10.0
set max_channel 10.0
set mid_height [flow_env TOP_MID_HEIGHT 90]
set foot_reach [flow_env TOP_FOOT_REACH 30]
set pin_overhang [flow_env TOP_PIN_OVERHANG 15]

# placement
set place_density [flow_env TOP_PLACE_DENSITY 0.45]
set register_padding [flow_env TOP_REGISTER_PADDING 2]
set repair_periods [flow_env TOP_REPAIR_PERIODS {950 800}]

# scan: the spine's own chains follow the slices' 64, eight on clk_core and
# the last one on clk_csr
set slice_chains 8
set scan_chains 9
set scan_max_flops 2000

# routing
set min_layer M2
set max_layer M7
set max_supply_layer M9
set clock_min_layer M4
