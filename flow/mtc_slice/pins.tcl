# pins, every one on the inner edge
# The wide buses are woven over the whole edge, fil_data and ret_data bit by
# bit, so that the top's routes to them spread along the slice. The request
# lanes and the control pins sit in a window around the middle, nearest the
# mid station whichever pair the slice is in, and the clock takes the middle
# slot. Pins alternate between M4 and M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set middle_window 0.3

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Each list gets keys spread evenly over [low, high), so that sorting by key
# weaves the lists into one another.
proc weave_keys {lists low high} {
  set keyed {}
  set rank 0
  foreach names $lists {
    set count [llength $names]
    set index 0
    foreach name $names {
      set key [expr {$low + ($high - $low) * ($index + 0.5) / $count}]
      lappend keyed [list $name $key $rank]
      incr index
    }
    incr rank
  }
  return $keyed
}

proc interleave {first second} {
  set woven {}
  foreach a $first b $second {
    if {$a ne ""} {
      lappend woven $a
    }
    if {$b ne ""} {
      lappend woven $b
    }
  }
  return $woven
}

# buses over the whole edge
set spread [list \
  [interleave [port_names fil_data*] [port_names ret_data*]] \
  [port_names fil_hash*] [port_names mis_hash*] [port_names ret_tag*] \
  [interleave [port_names scan_in*] [port_names scan_out*]]]

# Each request lane keeps its valid, key and ray tag together.
set lanes {}
set lane_count [llength [port_names lkp_valid*]]
set key_width [expr {[llength [port_names lkp_hash*]] / $lane_count}]
set tag_width [expr {[llength [port_names lkp_tag*]] / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lanes "lkp_valid\[$lane\]"
  for {set bit 0} {$bit < $key_width} {incr bit} {
    lappend lanes "lkp_hash\[[expr {$lane * $key_width + $bit}]\]"
  }
  for {set bit 0} {$bit < $tag_width} {incr bit} {
    lappend lanes "lkp_tag\[[expr {$lane * $tag_width + $bit}]\]"
  }
}
lappend lanes lkp_credit

# lanes and control around the middle
set central [list $lanes [port_names {ret_req* ret_grant* ret_valid* ret_hit mis_req mis_grant mis_valid
  fil_valid fil_credit evt_* cfg_* rst_core_n scan_en}]]

set low [expr {0.5 - $middle_window / 2}]
set keyed [concat [weave_keys $spread 0.0 1.0] [weave_keys $central $low [expr {1.0 - $low}]]]
set order [lmap entry [lsort -real -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]

set missing [lmap port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk_core VDD VSS} || $name in $order} continue
  set name
}]
if {[llength $missing]} {
  error "pins left out of the order: $missing"
}

set count [expr {[llength $order] + 1}]
set order [linsert $order [expr {$count / 2}] clk_core]
set pitch [expr {($edge_height - 1.0) / $count}]
set tech [ord::get_db_tech]
set index 0
foreach name $order {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set y [expr {0.5 + ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list 0.1 $y] -pin_size [list 0.2 $width] \
    -force_to_die_boundary
  incr index
}
puts "pins [llength $order] at a pitch of [format %.3f $pitch] um"
