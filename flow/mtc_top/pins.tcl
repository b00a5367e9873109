proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "${name}\[$bit\]"
  }
  return $names
}

# top edge: the ports over the spine
# Each return port's 738 wires come up the spine, so its pins stand in a
# window above the spine, ports 0 and 1 on the left, the BVH bus in the middle
# and ports 2 and 3 on the right, each window in proportion to its pin count.
# At two tracks apart on M5 and M7 the 3,681 pins need about 200 um, so the
# windows reach only a little over the slices on either side.
set top_groups {}
for {set port 0} {$port < 4} {incr port} {
  dict set top_groups port$port [port_names [concat \
    [bits req_valid $port 1] [bits req_ready $port 1] \
    [bits req_key [expr {36 * $port}] 36] [bits req_tag [expr {16 * $port}] 16] \
    [bits rsp_valid $port 1] [bits rsp_hit $port 1] \
    [bits rsp_tag [expr {16 * $port}] 16] [bits rsp_data [expr {720 * $port}] 720]]]
}
dict set top_groups bvh [port_names {bvh_out_*}]
set top_order {port0 port1 bvh port2 port3}
set top_count [tcl::mathop::+ {*}[lmap group $top_order { llength [dict get $top_groups $group] }]]
set top_left [expr {$spine_left - $pin_overhang}]
set top_right [expr {$spine_right + $pin_overhang}]
set x0 $top_left
foreach group $top_order {
  set names [dict get $top_groups $group]
  set x1 [expr {$x0 + ($top_right - $top_left) * [llength $names] / double($top_count)}]
  set_io_pin_constraint -pin_names $names -region top:[format %.2f $x0]-[format %.2f $x1]
  dict set top_windows $group [list $x0 $x1]
  set x0 $x1
}

# core clock on the left edge, level with the mid station
# The trunk then runs along the channel between pairs 1 and 2 to the spine's
# midpoint, which is shorter than a trunk from the bottom edge.
set clock_y [expr {([dict get $pair_y 1] + [dict get $pair_y 2] + $slice_height) / 2.0}]
set clock_layer M6
set clock_width [expr {[[[ord::get_db_tech] findLayer $clock_layer] getWidth] / double($dbu)}]
place_pin -pin_name clk_core -layer $clock_layer -location [list 0.1 $clock_y] \
  -pin_size [list 0.2 $clock_width] -force_to_die_boundary

# bottom edge: the ports under the spine
# Decoder ports on the left, then clk_csr and the resets, the register port,
# the scan ports and the bvh bus, each window in proportion to its pin count.
# Under a slice column the foot strip has too few horizontal tracks for the
# fill bus to turn into the spine.
set bottom_order {fill_* miss_* {clk_csr rst_*} csr_* scan_* bvh_in_*}
set bottom_groups [lmap patterns $bottom_order { port_names $patterns }]
set bottom_count [tcl::mathop::+ {*}[lmap names $bottom_groups { llength $names }]]
set x0 $top_left
foreach names $bottom_groups {
  set x1 [expr {$x0 + max(4.0, ($top_right - $top_left) * [llength $names] / double($bottom_count))}]
  set_io_pin_constraint -pin_names $names -region bottom:[format %.2f $x0]-[format %.2f $x1]
  set x0 $x1
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude left:* -exclude right:* -corner_avoidance 1 \
  -min_distance 2 -min_distance_in_tracks
