source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

flow_read_libs {SS FF}
flow_load routed
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
flow_report eco_start

# SLVT cells with setup to spare go to LVT
# Repair after the tree picks SLVT cells, which left the top above its SLVT
# share. An SLVT cell and its LVT twin have one footprint and the same pins,
# so the swap moves nothing and no wire changes. Clock-tree and
# dont-touch cells stay as built. The cells go in order of their slack, in
# rounds at falling thresholds, and a swapped cell whose slack falls under
# eco_keep_slack afterwards goes back, so no path loses more than that.
set eco_slvt_share [flow_env TOP_ECO_SLVT_SHARE 33.0]
set eco_thresholds [flow_env TOP_ECO_SWAP_SLACKS {150 100 70 50}]
set eco_keep_slack [flow_env TOP_ECO_KEEP_SLACK 30]

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_SL $master] || [$inst isDoNotTouch]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} continue
  set twin [string range $master 0 end-3]_L
  if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
  lappend candidates [list [$inst getName] $master $twin]
}
lassign [slvt_counts] cells slvt
puts [format "SLVT: %d of %d cells, %.1f%%; %d may swap" $slvt $cells [expr {100.0 * $slvt / $cells}] \
  [llength $candidates]]
set limit [expr {int(floor($eco_slvt_share * $cells / 100.0))}]

set swapped {}
foreach threshold $eco_thresholds {
  if {$slvt <= $limit} break
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate name master twin
    set slack [cell_slack $name]
    if {$slack >= $threshold} {
      lappend ranked [list $slack $name $master $twin]
    }
  }
  set round {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$slvt - [llength $round] <= $limit} break
    lassign $entry slack name master twin
    replace_cell $name $twin
    lappend round [list $name $master $twin]
  }
  set reverted 0
  foreach entry $round {
    lassign $entry name master twin
    if {[cell_slack $name] < $eco_keep_slack} {
      replace_cell $name $master
      incr reverted
    } else {
      lappend swapped $name
    }
  }
  set done [dict create]
  foreach entry $round {
    dict set done [lindex $entry 0] 1
  }
  set candidates [lmap candidate $candidates {
    if {[dict exists $done [lindex $candidate 0]]} continue
    set candidate
  }]
  lassign [slvt_counts] cells slvt
  puts [format "swap round at %s ps: %d swapped, %d back; SLVT %d of %d, %.1f%%; setup WNS %.1f ps" \
    $threshold [expr {[llength $round] - $reverted}] $reverted $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max]]
}
puts "SLVT cells swapped to LVT: [llength $swapped]"

global_connect
flow_save eco
write_verilog -remove_cells [concat [flow_env FLOW_TAP_CELL] [flow_env FLOW_FILL_CELLS]] [flow_path eco.v]
flow_report eco
top_clock_report eco
