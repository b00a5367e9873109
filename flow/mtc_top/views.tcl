source [file join [file dirname [info script]] setup.tcl]
unset ::mtc_scan_free

proc view_fail {message} {
  puts "top views: $message"
  exit 1
}

set corner [flow_env VIEW_CORNER SS]
set views [flow_env VIEW_OUT]
set slice_lef [flow_env VIEW_SLICE_LEF]
set slice_lib [flow_env VIEW_SLICE_LIB]
set slice_count [flow_env VIEW_SLICE_COUNT 8]
set database [flow_env VIEW_DEF]
set spef [flow_env VIEW_SPEF]
set sdc [flow_env VIEW_SDC]
if {$views eq ""} {
  view_fail "no output folder (VIEW_OUT)"
}

# slice views
# They are read first, so that a slice view that does not load stops the
# session before the top is read.
foreach input [list $slice_lef $slice_lib] {
  if {$input eq "" || ![file readable $input] || ![file size $input]} {
    view_fail "missing slice view '$input'"
  }
}
if {[catch {read_liberty $slice_lib} message]} {
  view_fail "slice view $slice_lib does not load: $message"
}
set cells [get_lib_cells -quiet */mtc_slice]
if {[llength $cells] != 1} {
  view_fail "$slice_lib holds [llength $cells] cells named mtc_slice, expected one"
}
set lib_pins [lsort [lmap pin [get_lib_pins -quiet [get_full_name [lindex $cells 0]]/*] { get_name $pin }]]

flow_read_lefs
if {[catch {read_lef $slice_lef} message]} {
  view_fail "slice view $slice_lef does not load: $message"
}
set master [[ord::get_db] findMaster mtc_slice]
if {$master eq "NULL"} {
  view_fail "no macro mtc_slice in $slice_lef"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
if {![llength $supplies]} {
  view_fail "$slice_lef has no supply pins"
}
if {$lef_pins ne $lib_pins} {
  set only_lef [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
  set only_lib [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
  view_fail "slice pins differ: [llength $only_lef] only in the abstract (such as [lindex $only_lef 0]),\
    [llength $only_lib] only in the timing view (such as [lindex $only_lib 0])"
}

# top layout
foreach input [list $database $spef $sdc] {
  if {$input eq "" || ![file readable $input] || ![file size $input]} {
    view_fail "missing input '$input'"
  }
}
flow_read_libs [list $corner]
read_def $database
set slices [get_cells -quiet -filter "ref_name == mtc_slice" *]
if {[llength $slices] != $slice_count} {
  view_fail "[llength $slices] slice instances, expected $slice_count"
}
foreach slice $slices {
  if {![llength [get_lib_cells -quiet -of_objects $slice]]} {
    view_fail "[get_full_name $slice] has no timing view"
  }
}

# one corner a session
# With several corners loaded the views mix them, so each corner's view is
# written from a session of its own. The parasitics are read before the
# constraints, so that the port budgets count from the extracted mean clock
# arrival, and again after them, which times the loads that they set.
read_spef $spef
set ::clock_tree_built 1
flow_read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

file mkdir $views
set written [list $views/mtc_top_$corner.lib]
if {$corner eq "SS"} {
  lappend written $views/mtc_top.lef
}
file delete {*}$written
write_timing_model -library_name mtc_top_$corner -cell_name mtc_top $views/mtc_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mtc_top.lef
}
foreach file $written {
  if {![file exists $file] || ![file size $file]} {
    view_fail "nothing written to $file"
  }
  puts "top views: wrote $file"
}
