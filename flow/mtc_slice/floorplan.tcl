source [file join [file dirname [info script]] setup.tcl]

flow_read_lefs
flow_read_libs
read_verilog [flow_env SLICE_NETLIST]
link_design $design
flow_read_sdc

# outline
# Rows start at the die's edge so that the pins on the inner edge sit next to
# their boundary registers.
set site asap7sc7p5t
set row_height 0.27
set core_height [expr {floor($slice_height / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $slice_width $slice_height] \
  -core_area [list 0 0 $slice_width $core_height] -site $site
source [file join [flow_env FLOW_PLATFORM] openRoad make_tracks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# snap a macro origin so that its M4 pins stay on the track grid
proc snap_y {microns} {
  set step 0.048
  return [expr {round($microns / $step) * $step}]
}

proc snap_x {microns} {
  set step 0.054
  return [expr {round($microns / $step) * $step}]
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# data srams, two tiers of three against the outer edge
# The inner column faces its pins to the logic. The two outer columns face
# each other across a routing channel, so no pin edge meets a macro's back.
set data_srams [macros_of fakeram_256x128]
if {[llength $data_srams] != 6} {
  error "expected 6 data srams, found [llength $data_srams]"
}
set data_master [[[$block findInst [lindex $data_srams 0]] getMaster] getWidth]
set data_width [expr {$data_master / double($dbu)}]
set data_height [expr {[[[$block findInst [lindex $data_srams 0]] getMaster] getHeight] / double($dbu)}]
set edge_gap 1.0
set back_gap 1.0
set outer_x [snap_x [expr {$slice_width - $edge_gap - $data_width}]]
set middle_x [snap_x [expr {$outer_x - $pin_channel - $data_width}]]
set inner_x [snap_x [expr {$middle_x - $back_gap - $data_width}]]
set columns [list [list $inner_x R0] [list $middle_x MY] [list $outer_x R0]]
# Full rows stay above and below the tiers, so the core spans the die.
set lower_y [snap_y [expr {$macro_halo + 0.6}]]
set upper_y [snap_y [expr {$lower_y + $data_height + $back_gap}]]
if {$upper_y + $data_height + $macro_halo + 0.6 > $core_height} {
  error "slice height $slice_height leaves no row above the data srams"
}
set index 0
foreach y [list $upper_y $lower_y] {
  foreach column $columns {
    lassign $column x orient
    place_macro -macro_name [lindex $data_srams $index] -location [list $x $y] -orientation $orient
    incr index
  }
}

# tag srams, one stack beside the compare logic near the inner edge
# They face their pins away from the inner edge, towards the compare logic
# and the data srams' address pins.
set tag_srams [macros_of fakeram7_64x28]
if {[llength $tag_srams] != 4} {
  error "expected 4 tag srams, found [llength $tag_srams]"
}
set tag_height [expr {[[[$block findInst [lindex $tag_srams 0]] getMaster] getHeight] / double($dbu)}]
set tag_pitch [snap_y [expr {$tag_height + 2 * $macro_halo + 0.5}]]
set tag_y [snap_y [expr {($core_height - 3 * $tag_pitch - $tag_height) / 2.0}]]
set tag_x [snap_x $tag_inset]
foreach name $tag_srams {
  place_macro -macro_name $name -location [list $tag_x $tag_y] -orientation MY
  set tag_y [expr {$tag_y + $tag_pitch}]
}

# halos
# A hard blockage around each macro keeps cells off its pin and power access.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [to_dbu $macro_halo]
  odb::dbBlockage_create $block \
    [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
    [expr {min([to_dbu $slice_width], [$box xMax] + $halo)}] \
    [expr {min([to_dbu $core_height], [$box yMax] + $halo)}]
}

# pin channel between the outer columns
# It is left to the router, since rows this narrow get no taps.
foreach y [list $upper_y $lower_y] {
  odb::dbBlockage_create $block \
    [to_dbu [expr {$middle_x + $data_width}]] [to_dbu $y] \
    [to_dbu $outer_x] [to_dbu [expr {$y + $data_height}]]
}

source [file join [file dirname [info script]] scan_swap.tcl]

# boundary registers
# Each port has at most 100 ps inside the slice, so the registers at the pins
# and the inverters behind them are held in a strip along the inner edge. The
# strip is kept for them alone, or other cells crowd them along the edge,
# away from their pins.
set strip [odb::dbRegion_create $block port_registers]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip 0 0 [to_dbu $strip_width] [to_dbu $core_height]
set group [odb::dbGroup_create $strip port_registers]
set boundary [flow_port_registers]
foreach inst $boundary {
  $group addInst $inst
}
puts "port registers [llength $boundary] in a strip of $strip_width um"

# taps
set tap_master [flow_env FLOW_TAP_CELL]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 15

set_routing_layers -signal $min_layer-$max_layer

source [file join [file dirname [info script]] pdn.tcl]

report_design_area
flow_save floorplan
