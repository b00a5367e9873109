source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load placed
flow_read_sdc
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layers {M5 M6}
set block [ord::get_db_block]

# clock gates
# The gates of the wide registers set the depth of the whole tree, so they
# take the strong SLVT cell, which keeps the tree about 30 ps shorter and
# with it every port path's share of on-chip variation.
set clock_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $clock_gate_master
  }
}
detailed_placement

# port registers, released for the tree builder, which reconnects their
# clock pins
set port_registers [lmap inst [flow_port_registers] {
  if {![flow_is_register $inst]} continue
  get_cells [$inst getName]
}]
unset_dont_touch $port_registers

# early clock for the output registers
# Output port registers are clocked ahead of the mean by output_clock_lead,
# which the tree builds as skew and then drops from the constraints. Input
# registers stay at the mean.
set output_clock_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
  foreach inst [flow_port_chain $bterm] {
    if {[flow_is_register $inst]} {
      lappend output_clock_pins [get_pins [$inst getName]/CLK]
    }
  }
}
if {$output_clock_lead > 0} {
  set_clock_latency [expr {-$output_clock_lead}] $output_clock_pins
}
puts "output port registers led by $output_clock_lead ps: [llength $output_clock_pins]"

# register tree, srams included
# The tree builder balances the sram clock pins with the flops, which keeps
# them within the 15 ps that they may run early. SLVT buffers keep the tree
# short, since every port path loses the tree's on-chip variation.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 {*}[flow_options cts]

# late clock for the reset-gated input registers
# An input that passes the reset AND gate keeps that gate's delay less of
# its share than the other inputs. The tree builder places these registers
# at the mean only to within about 10 ps, so a buffer of its own on each
# clock pin moves it later by a known amount instead. Sign-off allows port
# registers 30 ps either side of the mean.
set lagged 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
  set previous ""
  foreach inst [flow_port_chain $bterm] {
    if {[flow_is_register $inst] && $previous ne "" && ![flow_is_register $previous]
        && ![regexp {^(BUF|INV|HB)} [[$previous getMaster] getName]]} {
      insert_buffer -buffer_cell $input_clock_lag_cell -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_name input_clock_lag -net_name input_clock_lag
      incr lagged
    }
    set previous $inst
  }
}
puts "reset-gated input registers clocked through $input_clock_lag_cell: $lagged"

set_dont_touch $port_registers

# port budgets against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
flow_report cts_built
flow_save cts_built

# setup, then hold with the delay cells
# The port budgets are read again after setup repair, which resizes the
# tree's gated branches, so that hold is judged from the mean clock as it
# stands. The HB delay cells are barred with the other small cells, but for
# hold they give the delay of two or three buffers in one.
repair_timing -setup
flow_read_sdc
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
