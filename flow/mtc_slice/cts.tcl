source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load placed
flow_read_sdc
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layers {M5 M6}
set block [ord::get_db_block]

# register tree, srams included
# The tree builder balances the sram clock pins with the flops, which keeps
# them within the 15 ps that they may run early. SLVT buffers keep the tree
# short, since every port path loses the tree's on-chip variation.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 {*}[flow_options cts]

# port budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
flow_report cts_built
flow_save cts_built

# setup, then hold with the delay cells
# The HB delay cells are barred with the other small cells, but for hold they
# give the delay of two or three buffers in one.
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
flow_report cts
flow_clock_report cts
flow_save cts

# boundary register offsets from the mean of all flops
set report [open [flow_path reports/cts_clock.rpt] a]
foreach direction {INPUT OUTPUT} {
  set arrivals {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne $direction || [string match scan_* [$bterm getName]]} continue
    foreach inst [flow_port_chain $bterm] {
      if {[flow_is_register $inst]} {
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
  }
  set line [format "%s port registers %d latency min %.1f max %.1f ps" [string tolower $direction] \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  puts $line
  puts $report $line
}
close $report
