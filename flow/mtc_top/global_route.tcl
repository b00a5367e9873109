source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

flow_read_libs {SS FF}
flow_load cts
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# global route
# The map is written even where tracks overflow, so that a failing layout
# still shows where.
set_global_routing_layer_adjustment $min_layer-$max_layer [flow_env TOP_ROUTE_ADJUST 0]
# The router writes the report only where it finds congestion, so an empty
# one is left first, and an older run's report cannot stand in for it.
set congestion_report [flow_path reports/congestion.rpt]
close [open $congestion_report w]
global_route -congestion_report_file $congestion_report -verbose -allow_congestion
estimate_parasitics -global_routing
flow_report global_route_first

# clock balance on the routes
# Against their global routes, the spine's register trees read about 60 ps
# later than the placement estimate did, and unevenly, while the slice pins
# moved less. Roots that now arrive early against the slice pins' arrival
# plus the slice's own tree get more delay buffers, in one round.
set block [ord::get_db_block]
set ::trunk_cells [lmap inst [$block getInsts] {
  if {![regexp {^clk_(trunk|leaf|tap)} [$inst getName]]} continue
  set inst
}]
set direct_nets {}
foreach name {head mid_upper mid_lower foot} {
  set net [$block findNet clk_tap_${name}_direct_net]
  if {$net eq "NULL"} {
    error "no tap net clk_tap_${name}_direct_net"
  }
  dict set direct_nets $name $net
}
set pin_arrivals {}
set pin_slews {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mtc_slice"} continue
  lappend pin_arrivals [pin_arrival [$inst getName]/clk_core]
  lappend pin_slews [pin_slew [$inst getName]/clk_core]
}
set slice_path [slice_tree_path [lindex [flow_env FLOW_LIBS_SS] end] max [tcl::mathfunc::max {*}$pin_slews]]
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / double([llength $pin_arrivals]) + $slice_path}]
puts [format "slice pins on the routes: %.1f to %.1f ps; target %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $target]
set pad_cell [flow_env TOP_PAD_CELL BUFx4f_ASAP7_75t_R]
proc pad_estimate {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
set pads [pad_roots [pad_root_list $direct_nets] $target 1 23.0 clk_repad]
puts "delay buffers on the routes: [tcl::mathop::+ 0 {*}[dict values $pads]] at [dict size $pads] roots"
set_dont_touch [get_cells -quiet clk_repad_*]

# repair on the routes' own layers
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
flow_report global_route
top_clock_report global_route
flow_save global_route
