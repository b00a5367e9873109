source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load placed
flow_read_sdc
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layers {M5 M6}

# scripted trunk, kept as built
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] trunk.tcl]
global_connect
detailed_placement
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# double width and spacing on the trunk's long wires
create_ndr -name clk_trunk -width *2 -spacing *2
set tree_roots [concat [dict values $tap_nets] [dict values $direct_nets]]
assign_ndr -ndr clk_trunk -net [$root_net getName]
foreach net $trunk_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
  if {[lsearch -exact $tree_roots $net] < 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# register trees below the taps, the gated nets and clk_csr
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set csr_net [[[$block findBTerm clk_csr] getNet] getName]
set tree_nets [concat [lmap net $tree_roots { $net getName }] $gated_nets [list $csr_net]]
puts "register trees on [llength $tree_nets] nets, [llength $gated_nets] of them behind clock gates"
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 {*}[flow_options cts]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_clock_report cts_trees
trunk_report cts_trees $trunk_cells

# spine registers against the slice flops
# A slice's flops sit the abstract's clock tree path behind its pin, and the
# trees of the taps' ungated registers and of each clock gate are built
# apart, each as deep as its size. Each of these roots therefore gets delay
# buffers until the mean arrival of its registers comes within half a buffer
# of the slice pins' arrival plus that path.
set slice_lib [lindex [flow_env FLOW_LIBS_SS] end]
set pin_arrivals {}
set pin_slews {}
dict for {index iterm} $slice_pins {
  set pin [[$iterm getInst] getName]/clk_core
  lappend pin_arrivals [pin_arrival $pin]
  lappend pin_slews [pin_slew $pin]
}
set pin_arrival [expr {[tcl::mathop::+ {*}$pin_arrivals] / 8.0}]
set pin_slew [tcl::mathfunc::max {*}$pin_slews]
set slice_path [slice_tree_path $slice_lib max $pin_slew]
set target [expr {$pin_arrival + $slice_path}]
puts [format "slice pins: arrival %.1f to %.1f ps, slew %.1f ps; tree path inside %.1f ps; target %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $pin_slew $slice_path $target]

set pad_cell [flow_env TOP_PAD_CELL BUFx4f_ASAP7_75t_R]
proc pad_estimate {} {
  estimate_parasitics -placement
}
set roots [pad_root_list $direct_nets]
set pads [pad_roots $roots $target]
puts "delay buffers: [tcl::mathop::+ 0 {*}[dict values $pads]] at [dict size $pads] of [llength $roots] roots"
set_dont_touch [get_cells -quiet clk_pad_*]
detailed_placement
estimate_parasitics -placement
top_clock_report cts_built
trunk_report cts_built $trunk_cells

# port budgets against the built tree
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report cts_built
flow_save cts_built

# setup, then hold with the delay cells
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
flow_report cts
top_clock_report cts
trunk_report cts $trunk_cells
flow_save cts
write_verilog -remove_cells [concat [flow_env FLOW_TAP_CELL] [flow_env FLOW_FILL_CELLS]] [flow_path cts.v]
