source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set design mtc_slice
set ::mtc_scan_free 1

# outline and floorplan
set slice_width [flow_env SLICE_WIDTH 128]
set slice_height [flow_env SLICE_HEIGHT 220]
set macro_halo [flow_env SLICE_MACRO_HALO 2.0]
set pin_channel [flow_env SLICE_PIN_CHANNEL 10.0]
# The tag stack stands far enough in that the rows beside it, which carry
# the middle of the pin strip, stay wider than the 15 um that get taps.
set tag_inset [flow_env SLICE_TAG_INSET 17.5]
set strip_width [flow_env SLICE_STRIP_WIDTH 7.5]
set utilization 62

# placement
set place_density [flow_env SLICE_PLACE_DENSITY 0.55]

# clock tree
set output_clock_lead [flow_env SLICE_OUTPUT_CLOCK_LEAD 16]
set input_clock_lag_cell [flow_env SLICE_INPUT_CLOCK_LAG_CELL BUFx2_ASAP7_75t_SL]

# scan
set scan_chains 8
set scan_max_flops 2000

# routing
set min_layer M2
set max_layer M6
set max_supply_layer M6
