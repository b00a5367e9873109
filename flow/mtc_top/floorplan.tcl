source [file join [file dirname [info script]] setup.tcl]

flow_read_lefs
flow_read_libs
read_verilog [flow_env TOP_NETLIST]
link_design $design
flow_read_sdc

# slices
# The die's size follows from the slice abstract, so the slices are found
# first. Slice 2k is on the left of pair k and pair 0 is at the top.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mtc_slice"} continue
  if {![regexp {gen_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "slice [$inst getName] has no index"
  }
  dict set slices $index [$inst getName]
}
if {[dict size $slices] != 8} {
  error "expected 8 slices, found [dict size $slices]"
}
set master [[ord::get_db] findMaster mtc_slice]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# outline
# Rows cover the die but for one row height at the top and bottom edges, so
# the rails and their vias stay inside it. They are cut around the slices
# afterwards.
if {$die_width eq ""} {
  set die_width [expr {2 * ($edge_channel + $slice_width + $macro_halo) + $spine_width}]
}
# Pairs stand on a grid of 8.64 um, the least common multiple of the row
# height and the M4 and M6 track pitches, so that every slice's pins lie on
# the top's tracks. The channels between pairs are then 4.64 um.
set pair_grid 8.64
set foot_y [expr {ceil($foot_height / $pair_grid - 1e-6) * $pair_grid}]
set pair_pitch [expr {floor(($slice_height + $pair_channel) / $pair_grid + 1e-6) * $pair_grid}]
if {$die_height eq ""} {
  set die_height [expr {$foot_y + 3 * $pair_pitch + $slice_height + $head_height}]
}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site
source [file join [flow_env FLOW_PLATFORM] openRoad make_tracks.tcl]
set_routing_layers -signal $min_layer-$max_layer

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap {microns step} {
  return [expr {round($microns / $step) * $step}]
}

# the left column is mirrored (MY), so every slice's pin edge faces the spine
set edge_channel [expr {($die_width - $spine_width - 2 * $macro_halo - 2 * $slice_width) / 2.0}]
set pair_channel [expr {$pair_pitch - $slice_height}]
puts [format "die %.1f x %.1f um, slice %.1f x %.1f um, edge channels %.2f um, channels between pairs %.2f um" \
  $die_width $die_height $slice_width $slice_height $edge_channel $pair_channel]
if {$edge_channel < 0 || $edge_channel > $max_channel || $pair_channel < 0 || $pair_channel > $max_channel} {
  error "the outline leaves channels outside 0 to $max_channel um"
}

set pair_y {}
dict for {index name} $slices {
  set pair [expr {$index / 2}]
  set y [expr {$foot_y + (3 - $pair) * $pair_pitch}]
  dict set pair_y $pair $y
  if {$index % 2 == 0} {
    set x [snap $edge_channel $site_width]
    set orient MY
  } else {
    set x [snap [expr {$die_width - $edge_channel - $slice_width}] $site_width]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}
set spine_left [expr {$edge_channel + $slice_width + $macro_halo}]
set spine_right [expr {$die_width - $edge_channel - $slice_width - $macro_halo}]
set slices_top [expr {[dict get $pair_y 0] + $slice_height}]
set slices_bottom [dict get $pair_y 3]

# rows
# The halo removes the rows in the channels between pairs. The slivers left
# between a slice and the die's edge get no taps, so they go too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < [to_dbu 15]} {
    odb::dbRow_destroy $row
  }
}

# rows at the core clock's port
# The port limits drive clk_core with a BUFx2, so the trunk's first buffer
# stands at the port, on a few short rows in the left edge channel, level with
# the channel between pairs 1 and 2, where the port is. They copy the spine's
# rows at the same heights, so rails and orientation line up, and take their
# taps and rails as the other rows do.
set clock_y [expr {([dict get $pair_y 1] + [dict get $pair_y 2] + $slice_height) / 2.0}]
set port_row_sites [expr {int(floor(($edge_channel - 0.4) / $site_width))}]
set port_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [to_dbu $spine_left] || [$box xMax] < [to_dbu $spine_left]} continue
  if {abs([$box yMin] - [to_dbu $clock_y]) > [to_dbu 1.5]} continue
  odb::dbRow_create $block "clock_port_row_$port_rows" [$row getSite] 0 [$box yMin] \
    [$row getOrient] HORIZONTAL $port_row_sites [[$row getSite] getWidth]
  incr port_rows
}
if {$port_rows == 0} {
  error "no spine rows level with the clock port at y $clock_y um"
}
puts [format "clock port rows: %d rows of %d sites at x 0, y %.2f um" $port_rows $port_row_sites $clock_y]

# taps
set tap_master [flow_env FLOW_TAP_CELL]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# stations
# The registers and clock gates of the head take the head strip under the top
# edge's pin windows, those of the mid station the spine between pairs 1 and
# 2, and those of the foot the foot strip and the bottom of the spine. Their logic is left free, so that the
# return lanes can merge each pair's data where it passes that pair. The
# regions are made after the scan swap, which replaces the flops.
proc station_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box { to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${name}.*" [$inst getName]] && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cells of $name"
  }
  puts "region $name: $count cells"
}
set mid_y [expr {([dict get $pair_y 1] + [dict get $pair_y 2] + $slice_height) / 2.0}]
station_region u_head [list [list $top_left $slices_top $top_right $die_height]]
station_region u_mid [list \
  [list $spine_left [expr {$mid_y - $mid_height / 2.0}] $spine_right [expr {$mid_y + $mid_height / 2.0}]]]
station_region u_foot [list \
  [list 0 0 $die_width $slices_bottom] \
  [list $spine_left $slices_bottom $spine_right [expr {$slices_bottom + $foot_reach}]]]

report_design_area
flow_save floorplan
