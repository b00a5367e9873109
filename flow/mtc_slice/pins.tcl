# pins, every one on the inner edge
# Interfaces follow each other along the edge in the order of their cells in
# the first placement, and within an interface the pins follow the cells they
# serve. Pins are spread evenly over the whole edge and alternate between M4
# and M6, so that the boundary registers have room beside them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc pin_cell_y {port} {
  set total 0.0
  set count 0
  foreach inst [flow_port_chain [$::block findBTerm $port]] {
    lassign [$inst getLocation] x y
    set total [expr {$total + $y}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

set groups {}
foreach pattern {lkp_* ret_* mis_* fil_* {evt_* cfg_*} {scan_* rst_core_n}} {
  set ports {}
  set sum 0.0
  set known 0
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    set y [pin_cell_y $name]
    lappend ports [list $name $y]
    if {$y ne ""} {
      set sum [expr {$sum + $y}]
      incr known
    }
  }
  set middle [expr {$known ? $sum / $known : 0.0}]
  set ports [lmap entry $ports {
    lassign $entry name y
    list $name [expr {$y eq "" ? $middle : $y}]
  }]
  lappend groups [list $middle [lsort -real -index 1 $ports]]
}
set order {}
foreach group [lsort -real -index 0 $groups] {
  foreach entry [lindex $group 1] {
    lappend order [lindex $entry 0]
  }
}

# the clock pin takes the middle slot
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
