# clk_core insertion and skew at the slow corner
# A slice's registers sit its abstract's clock tree path behind the slice's
# clock pin, so each slice counts from its pin arrival plus the shortest and
# longest of those paths at the pin's slew. A view written before the slice
# had its tree gives 0, and then the slice tree's own latency is taken
# (TOP_SLICE_LATENCY, min and max).
proc slice_tree_path {lib kind slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\[^\"\]*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $text -> template values]} {
    error "no ${kind}_clock_tree_path in $lib"
  }
  set delays [split $values ,]
  if {$template eq "scalar"} {
    set delay [lindex $delays 0]
  } else {
    regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
    set slews [split $index ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set s0 [lindex $slews [expr {$i - 1}]]
    set s1 [lindex $slews $i]
    set d0 [lindex $delays [expr {$i - 1}]]
    set d1 [lindex $delays $i]
    set delay [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
  }
  if {$delay <= 0} {
    set delay [lindex [flow_env TOP_SLICE_LATENCY {233 247}] [expr {$kind eq "min" ? 0 : 1}]]
  }
  return $delay
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_slew {pin} {
  if {[catch {get_property [get_pins $pin] slew_max_rise} slew]} {
    return 20.0
  }
  return $slew
}

proc top_clock_report {stage} {
  set block [ord::get_db_block]
  set lib [lindex [flow_env FLOW_LIBS_SS] end]
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lines [list [format "spine flops %d: latency min %.1f mean %.1f max %.1f ps" \
    [llength $arrivals] $low $mean $high]]
  set all_low $low
  set all_high $high
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtc_slice"} continue
    set pin [$inst getName]/clk_core
    set arrival [pin_arrival $pin]
    set slew [pin_slew $pin]
    set early [expr {$arrival + [slice_tree_path $lib min $slew]}]
    set late [expr {$arrival + [slice_tree_path $lib max $slew]}]
    set all_low [expr {min($all_low, $early)}]
    set all_high [expr {max($all_high, $late)}]
    lappend lines [format "%s: pin %.1f ps (slew %.1f), registers %.1f to %.1f ps" \
      [$inst getName] $arrival $slew $early $late]
  }
  lappend lines [format "insertion at most %.1f ps, skew across the block %.1f ps" \
    $all_high [expr {$all_high - $all_low}]]
  set out [open [flow_path reports/${stage}_clock.rpt] w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# arrival along the trunk, for the depth of each slice pin and tap
proc trunk_report {stage cells} {
  set out [open [flow_path reports/${stage}_trunk.rpt] w]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    puts $out [format "%-28s x %6.1f y %6.1f  in %6.1f out %6.1f ps  slew %5.1f ps" $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [pin_arrival $name/A] [pin_arrival $name/Y] [pin_slew $name/Y]]
  }
  close $out
}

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
proc pad_roots {roots target {rounds 8} {step 20.0} {prefix clk_pad}} {
  set block [ord::get_db_block]
  set counts [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set padded {}
    foreach root $roots {
      lassign $root name driver net registers
      set gap [expr {$target - [mean_arrival $registers]}]
      set count [expr {$round == 0 && $rounds > 1 ? 1 : int(floor($gap / $step))}]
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
            -buffer_name ${prefix}_${name}_$index -net_name ${prefix}_${name}_${index}_net
        } else {
          insert_buffer -buffer_cell $::pad_cell -net [get_nets $net] -location $location \
            -buffer_name ${prefix}_${name}_$index -net_name ${prefix}_${name}_${index}_net
        }
      }
      if {[lsearch -exact $::trunk_cells $inst] >= 0} {
        set_dont_touch [get_cells $driver]
      }
      lappend padded [list $registers $before $count]
    }
    if {![llength $padded]} break
    pad_estimate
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

# Delay roots of the spine's registers: the taps' ungated trees and every
# clock gate on clk_core, each with the registers behind it.
proc pad_root_list {direct_nets} {
  set block [ord::get_db_block]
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
  return $roots
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
