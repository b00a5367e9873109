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
