source [file join [file dirname [info script]] setup.tcl]
unset ::mtc_scan_free

# one corner a session
# With several corners loaded the views mix them, so each corner's view is
# written from a session of its own.
set corner [flow_env VIEW_CORNER SS]
set stage [flow_env VIEW_STAGE placed]
flow_read_libs [list $corner]
flow_load $stage
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
flow_read_sdc [flow_env SLICE_VIEWS_SDC]
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {$stage in {routed eco}} {
  extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

set views [flow_path views]
file mkdir $views
write_timing_model -library_name mtc_slice_$corner -cell_name mtc_slice $views/mtc_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mtc_slice.lef
  write_verilog $views/mtc_slice.v
}
