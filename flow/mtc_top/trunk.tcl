proc trunk_point {xy} {
  lassign $xy x y
  return [list [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
}

# Each buffer is fixed on the row site nearest its point that no fixed cell
# or earlier trunk buffer covers, so that legalization moves the placed cells
# around it rather than the buffer itself.
proc trunk_site {master xy} {
  set block [ord::get_db_block]
  lassign [trunk_point $xy] x y
  set width [$master getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set origin [lindex [$best getOrigin] 0]
  set base [expr {$origin + round(($x - $width / 2 - $origin) / double($site)) * $site}]
  for {set step 0} {$step < 200} {incr step} {
    set left [expr {$base + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
    set free 1
    foreach other $::trunk_blocked {
      lassign $other x0 y0 x1 y1
      if {$left < $x1 && $left + $width > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend ::trunk_blocked [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
      return [list $left [$box yMin] [$best getOrient]]
    }
  }
  error "no free site for a trunk buffer near $xy"
}

proc trunk_buffer {name xy input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  lassign [trunk_site $master $xy] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Buffers spaced evenly from one point towards the next, at most step apart,
# vertical first. Returns the net that reaches the far point.
proc trunk_chain {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set way [expr {$length * $index / $count}]
    set rise [expr {abs($y1 - $y0)}]
    if {$way <= $rise} {
      set xy [list $x0 [expr {$y0 + ($y1 > $y0 ? $way : -$way)}]]
    } else {
      set run [expr {$way - $rise}]
      set xy [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
    }
    set net [trunk_buffer "${name}_$index" $xy $net]
  }
  return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [flow_env TOP_TRUNK_CELL BUFx16f_ASAP7_75t_SL]
set trunk_step [flow_env TOP_TRUNK_STEP 90]
set trunk_cells {}
set trunk_nets {}

# fixed cells near the spine's centre line and the side edges, which the
# trunk must miss
set trunk_blocked {}
set die [$block getDieArea]
set centre_dbu [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  set near_centre [expr {[$box xMax] >= $centre_dbu - 50 * $dbu && [$box xMin] <= $centre_dbu + 50 * $dbu}]
  set near_edge [expr {[$box xMin] < 10 * $dbu || [$box xMax] > [[$block getDieArea] xMax] - 10 * $dbu}]
  if {!$near_centre && !$near_edge} continue
  lappend trunk_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_xy [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]

# slice clock pins, by pair
set slice_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "mtc_slice"} {
    regexp {gen_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set slice_pins $index $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if {[dict size $slice_pins] != 8} {
  error "expected 8 slice clock pins on clk_core, found [dict size $slice_pins]"
}

set pair_xy {}
set left_x {}
set right_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [pin_centre [dict get $slice_pins [expr {2 * $pair}]]] xl yl
  lassign [pin_centre [dict get $slice_pins [expr {2 * $pair + 1}]]] xr yr
  lappend left_x $xl
  lappend right_x $xr
  dict set pair_xy $pair [list [expr {($xl + $xr) / 2.0}] [expr {($yl + $yr) / 2.0}]]
}
set centre_x [expr {([tcl::mathop::+ {*}$left_x] + [tcl::mathop::+ {*}$right_x]) / 8.0}]
set pair_y [lmap pair {0 1 2 3} { lindex [dict get $pair_xy $pair] 1 }]
set upper_y [expr {([lindex $pair_y 0] + [lindex $pair_y 1]) / 2.0}]
set lower_y [expr {([lindex $pair_y 2] + [lindex $pair_y 3]) / 2.0}]
set middle_y [expr {($upper_y + $lower_y) / 2.0}]
set mid_station_y [expr {([lindex $pair_y 1] + [lindex $pair_y 2]) / 2.0}]
puts [format "trunk: centre x %.1f, midpoint y %.1f, quarter points y %.1f and %.1f, pairs y %s um" \
  $centre_x $middle_y $upper_y $lower_y [join [lmap y $pair_y { format %.1f $y }] " "]]

# port to the midpoint of the spine
# The port keeps its own net. Under another name, sign-off's netlist left
# clk_core unread and the trunk's first buffer undriven. A port on a side edge
# reaches the spine along the channel between two pairs, which has no rows,
# so the trunk's first buffer stands just inside the spine's edge.
set root_net $clock_net
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
$root_net setSigType CLOCK
set middle [list $centre_x $middle_y]
set start $port_xy
set spine_left 0.0
set spine_right [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mtc_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre_dbu} {
    set spine_left [expr {max($spine_left, [$box xMax] / double($dbu) + $macro_halo)}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin] / double($dbu) - $macro_halo)}]
  }
}
# The port limits drive the port with a BUFx2, so a first buffer on the short
# rows at the port takes the wire along the channel.
lassign $port_xy port_x port_y
set net $root_net
if {$port_x < $spine_left} {
  set net [trunk_buffer clk_trunk_port [list [expr {$port_x + 1.5}] $port_y] $root_net]
  set start [list [expr {$spine_left + 2.0}] $port_y]
} elseif {$port_x > $spine_right} {
  set net [trunk_buffer clk_trunk_port [list [expr {$port_x - 1.5}] $port_y] $root_net]
  set start [list [expr {$spine_right - 2.0}] $port_y]
}
set net [trunk_chain clk_trunk $start $middle $net]

# H-tree to the pair levels
# Both halves mirror each other, so every pair level, and behind it every
# slice pin and tap, is reached through the same cells and lengths of wire.
set upper [list $centre_x $upper_y]
set lower [list $centre_x $lower_y]
set upper_net [trunk_chain clk_trunk_upper $middle $upper $net]
set lower_net [trunk_chain clk_trunk_lower $middle $lower $net]
set pair_nets {}
foreach pair {0 1} {
  set xy [list $centre_x [lindex $pair_y $pair]]
  dict set pair_nets $pair [trunk_chain clk_trunk_pair$pair $upper $xy $upper_net]
}
foreach pair {2 3} {
  set xy [list $centre_x [lindex $pair_y $pair]]
  dict set pair_nets $pair [trunk_chain clk_trunk_pair$pair $lower $xy $lower_net]
}

# leaves: two slice pins and one tap a pair
# A slice pin is driven from a second buffer just inside the spine, which
# keeps its slew low across the spine. A tap drives the clock gates of its
# band, and through one more buffer the registers that no gate drives, so
# that these can be delayed on their own.
set leaf_reach 8.0
set tap_names {0 head 1 mid_upper 2 mid_lower 3 foot}
set tap_nets {}
set direct_nets {}
foreach pair {0 1 2 3} {
  set xy [list $centre_x [lindex $pair_y $pair]]
  set net [dict get $pair_nets $pair]
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set pin [dict get $slice_pins $index]
    lassign [pin_centre $pin] pin_x pin_y
    set near [list [expr {$pin_x < $centre_x ? $pin_x + $leaf_reach : $pin_x - $leaf_reach}] $pin_y]
    set leaf [trunk_buffer clk_leaf_slice${index}_1 $near [trunk_buffer clk_leaf_slice${index}_0 $xy $net]]
    $pin connect $leaf
  }
  set name [dict get $tap_names $pair]
  set tap_net [trunk_buffer clk_tap_$name $xy $net]
  dict set tap_nets $name $tap_net
  dict set direct_nets $name [trunk_buffer clk_tap_${name}_direct $xy $tap_net]
}

# spine sinks to the tap of their band
set tap_sinks {}
foreach iterm $spine_sinks {
  lassign [pin_centre $iterm] x y
  if {$y >= [lindex $pair_y 0]} {
    set name head
  } elseif {$y >= $mid_station_y} {
    set name mid_upper
  } elseif {$y >= [lindex $pair_y 3]} {
    set name mid_lower
  } else {
    set name foot
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [dict get $tap_nets $name]
  } else {
    $iterm connect [dict get $direct_nets $name]
  }
  dict lappend tap_sinks $name $inst
}
dict for {name sinks} $tap_sinks {
  puts "tap $name: [llength $sinks] sinks"
}
puts "trunk: [llength $trunk_cells] buffers of $trunk_cell, at most $trunk_step um apart"
