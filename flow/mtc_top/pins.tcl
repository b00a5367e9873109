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

# top edge: one quarter for each traversal port
# Each port's request and return wires go to the quarter where its traversal
# unit abuts. The bvh bus leaves above the spine, across the two middle
# quarters, which keep room for it.
set quarter [expr {$die_width / 4}]
for {set port 0} {$port < 4} {incr port} {
  set names [port_names [concat \
    [bits req_valid $port 1] [bits req_ready $port 1] \
    [bits req_key [expr {36 * $port}] 36] [bits req_tag [expr {16 * $port}] 16] \
    [bits rsp_valid $port 1] [bits rsp_hit $port 1] \
    [bits rsp_tag [expr {16 * $port}] 16] [bits rsp_data [expr {720 * $port}] 720]]]
  set x0 [expr {$port * $quarter + 1}]
  set x1 [expr {($port + 1) * $quarter - 1}]
  set_io_pin_constraint -pin_names $names -region top:$x0-$x1
}
set_io_pin_constraint -pin_names [port_names {bvh_out_*}] -region top:$spine_left-$spine_right

# bottom edge: decoder ports on the left, clocks and resets at the centre, bvh bus on the right
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {fill_*}] -region bottom:1-[expr {$centre - 48}]
set_io_pin_constraint -pin_names [port_names {miss_*}] -region bottom:[expr {$centre - 46}]-[expr {$centre - 8}]
set_io_pin_constraint -pin_names [port_names {clk_* rst_*}] -region bottom:[expr {$centre - 6}]-[expr {$centre + 6}]
set_io_pin_constraint -pin_names [port_names {csr_*}] -region bottom:[expr {$centre + 8}]-[expr {$centre + 30}]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:[expr {$centre + 32}]-[expr {$centre + 66}]
set_io_pin_constraint -pin_names [port_names {bvh_in_*}] -region bottom:[expr {$centre + 68}]-[expr {$die_width - 1}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude left:* -exclude right:* -corner_avoidance 1
