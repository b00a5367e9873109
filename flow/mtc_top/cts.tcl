source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load placed
flow_read_sdc
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set clock_min_layer M4
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layers {M5 M6}

# scripted trunk, kept as built
source [file join [file dirname [info script]] trunk.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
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
proc root_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[flow_is_register $inst]} {
          lappend registers $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc mean_arrival {insts} {
  set arrivals [lmap inst $insts { get_property [get_pins [$inst getName]/CLK] arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Pads each root {name driver net registers} towards the target, one buffer
# at first and then as many as fit under the gap at the measured step, which
# is taken as at least 20 ps so that a low first reading cannot overshoot.
proc pad_roots {roots target} {
  set block [ord::get_db_block]
  set step 20.0
  set counts [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set padded {}
    foreach root $roots {
      lassign $root name driver net registers
      set gap [expr {$target - [mean_arrival $registers]}]
      set count [expr {$round == 0 ? 1 : int(floor($gap / $step))}]
      if {$gap < $step / 2 || $count < 1} continue
      set before [mean_arrival $registers]
      set inst [$block findInst $driver]
      set location [pin_centre [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]]
      unset_dont_touch [get_cells $driver]
      # A clock gate is padded at its clock input, so that it stays level with
      # the registers that launch its enable. Padded at its output, it would
      # take the whole pad out of the enable's cycle.
      set gated [string match ICG* [[$inst getMaster] getName]]
      for {set i 0} {$i < $count} {incr i} {
        dict incr counts $name
        set index [dict get $counts $name]
        if {$gated} {
          insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins $driver/CLK] \
            -buffer_name clk_pad_${name}_$index -net_name clk_pad_${name}_${index}_net
        } else {
          insert_buffer -buffer_cell $::pad_cell -net [get_nets $net] -location $location \
            -buffer_name clk_pad_${name}_$index -net_name clk_pad_${name}_${index}_net
        }
      }
      if {[lsearch -exact $::trunk_cells $inst] >= 0} {
        set_dont_touch [get_cells $driver]
      }
      lappend padded [list $registers $before $count]
    }
    if {![llength $padded]} break
    estimate_parasitics -placement
    set gains {}
    foreach entry $padded {
      lassign $entry registers before count
      lappend gains [expr {([mean_arrival $registers] - $before) / $count}]
    }
    set step [expr {max(20.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    puts [format "padding round %d: %d roots, %.1f ps a buffer" $round [llength $padded] $step]
  }
  return $counts
}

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
set roots {}
dict for {name net} $direct_nets {
  set registers [root_registers $net]
  if {[llength $registers]} {
    lappend roots [list $name clk_tap_${name}_direct [$net getName] $registers]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [scan_clock_root [[$inst findITerm CLK] getNet]] ne "clk_core"} continue
  set registers [root_registers $net]
  if {[llength $registers]} {
    lappend roots [list gate[llength $roots] [$inst getName] [$net getName] $registers]
  }
}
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
