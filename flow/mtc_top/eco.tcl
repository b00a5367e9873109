source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

flow_read_libs {SS FF}
flow_load routed
read_spef [flow_path routed.spef]
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
if {[flow_env TOP_ECO_HOOKS] ne ""} {
  source [flow_env TOP_ECO_HOOKS]
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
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

# A register's twin also has another setup time, so its inputs count too.
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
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

# clock roots against the spine's mean
# Sign-off holds every port register within 5% of the period of the mean
# clock arrival. The roots were padded towards the slice flops on estimated
# wires, and on the routed wires the head's ungated root came out about
# 60 ps late and the foot's about 30 ps early. A root whose registers are
# later than eco_root_late takes out pad buffers, about 25 ps each, and one
# earlier than eco_root_early gets one. The late limit stands above the
# early one, because a head root taken earlier costs the mid-to-head lanes
# the same time (at 30 ps, one head root's pad cost 52 return lanes up to
# 43 ps of setup at sign-off).
set eco_root_late [flow_env TOP_ECO_ROOT_LATE 40]
set eco_root_early [flow_env TOP_ECO_ROOT_EARLY 28]
set eco_pad_step 25.0
# The mid station's return lane registers serve no port. Their wires to the
# head are the spine's longest, and their inputs from the slices have slack,
# so their gates lose every pad buffer and get none.
set eco_early_roots {u_mid.gen_return*}
set direct_nets {}
foreach name {head mid_upper mid_lower foot} {
  dict set direct_nets $name [$block findNet clk_tap_${name}_direct_net]
}
set spine_registers [lmap inst [$block getInsts] {
  expr {[flow_is_register $inst] ? $inst : [continue]}
}]
set spine_mean [mean_arrival $spine_registers]
set trimmed {}
set added {}
foreach root [pad_root_list $direct_nets] {
  lassign $root name driver net registers
  set offset [expr {[mean_arrival $registers] - $spine_mean}]
  set driver_inst [$block findInst $driver]
  if {[string match ICG* [[$driver_inst getMaster] getName]]} {
    set head_net [[$driver_inst findITerm CLK] getNet]
  } else {
    set head_net [$block findNet $net]
  }
  set early [string match $eco_early_roots $driver]
  if {$offset > $eco_root_late || $early} {
    set count [expr {$early ? 8 : int(floor(($offset - $eco_root_late) / $eco_pad_step)) + 1}]
    set before [llength $trimmed]
    while {$count > 0} {
      set source [$head_net getFirstOutput]
      if {$source eq "NULL" || ![regexp {^clk_(re)?pad_} [[$source getInst] getName]]} break
      set pad [$source getInst]
      set head_net [[$pad findITerm A] getNet]
      lappend trimmed [$pad getName]
      incr count -1
    }
    puts [format "root %s: %+.1f ps against the mean, pad buffers to take out %d" $name $offset \
      [expr {[llength $trimmed] - $before}]]
  } elseif {$offset < -$eco_root_early} {
    lappend added [list $name $driver_inst $head_net]
    puts [format "root %s: %.1f ps early, one pad buffer" $name [expr {-$offset}]]
  }
}

# hold buffers on inputs short of setup
# Hold repair at the tree, on estimated wires, put delay cells on some inputs
# whose routed hold no longer needs them. Such a cell goes when the input's
# hold slack, less the cell's own early delay, keeps eco_hold_keep.
set eco_setup_margin [flow_env TOP_ECO_SETUP_MARGIN 5]
set eco_hold_keep [flow_env TOP_ECO_HOLD_KEEP 10]
set surplus {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
  foreach inst [flow_port_chain $bterm] {
    if {![flow_is_register $inst]} continue
    set name [$inst getName]
    if {[get_property [get_pins $name/D] slack_max] >= $eco_setup_margin} continue
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match hold* [$buffer getName]] || [dict exists $surplus [$buffer getName]]} continue
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_min_rise]
                     - [get_property [get_pins [$buffer getName]/A] arrival_min_rise]}]
    set hold [get_property [get_pins $name/D] slack_min]
    if {$hold - $delay < $eco_hold_keep} continue
    dict set surplus [$buffer getName] 1
  }
}
puts "hold buffers to take off inputs short of setup: [dict size $surplus]"

# port buffers that hold repair made delay cells
# The same repair sized some input buffers into delay cells. Where the
# input is short of setup, such a buffer goes back to a plain one if hold
# can spare the difference, taken as the delay cell's early delay less 8 ps.
set eco_port_buffer [flow_env TOP_ECO_PORT_BUFFER BUFx2_ASAP7_75t_R]
set resized {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
  set chain [flow_port_chain $bterm]
  set registers [lmap inst $chain { expr {[flow_is_register $inst] ? $inst : [continue]} }]
  set short 0
  set hold 1e9
  foreach inst $registers {
    set pin [get_pins [$inst getName]/D]
    if {[get_property $pin slack_max] < $eco_setup_margin} {
      set short 1
    }
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  if {!$short} continue
  foreach inst $chain {
    set name [$inst getName]
    if {![string match HB* [[$inst getMaster] getName]] || [dict exists $surplus $name]} continue
    set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    if {$hold - ($delay - 8.0) < $eco_hold_keep} continue
    replace_cell $name $eco_port_buffer
    dict set resized $name 1
  }
}
puts "delay cells at input ports made $eco_port_buffer again: [dict size $resized]"

# only new and resized cells move
# The other cells are locked while the new ones are legalized, and the
# router then redoes only the nets whose pins changed.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# setup on the routed wires
# Sizing and threshold swaps only, so that few cells move.
repair_timing -setup -setup_margin [flow_env TOP_ECO_SETUP_REPAIR_MARGIN 5] \
  -skip_cell_moves -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
lassign [slvt_counts] cells slvt
puts [format "after setup repair: SLVT %d of %d, %.1f%%; setup WNS %.1f ps" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] [sta::worst_slack -max]]

set leaving [dict keys $surplus]
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $leaving || $name in $trimmed || [dict exists $resized $name]} continue
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}

# The resizer keeps a hold buffer behind a port's input buffer, so each
# surplus one is taken out by hand: its loads join its input net.
foreach name $leaving {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $buffer} continue
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# pad buffers taken out and added
foreach name $trimmed {
  set pad [$block findInst $name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $pad} continue
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}
set pad_cell [flow_env TOP_PAD_CELL BUFx4f_ASAP7_75t_R]
foreach entry $added {
  lassign $entry name driver_inst head_net
  if {[string match ICG* [[$driver_inst getMaster] getName]]} {
    set kept [$driver_inst isDoNotTouch]
    $driver_inst setDoNotTouch 0
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$driver_inst getName]/CLK] \
      -buffer_name clk_eco_pad_$name -net_name clk_eco_pad_${name}_net
    $driver_inst setDoNotTouch $kept
  } else {
    $head_net setDoNotTouch 0
    insert_buffer -buffer_cell $pad_cell -net [get_nets [$head_net getName]] \
      -buffer_name clk_eco_pad_$name -net_name clk_eco_pad_${name}_net
  }
}
puts "pad buffers taken out: [llength $trimmed], added: [llength $added]"

# hold on the routed wires
# Routing lengthened some clock wires against the estimate that the global
# route's hold repair used, so a few ports and slice inputs miss hold by up
# to about 20 ps at the fast corner. Each such pin gets buffers of its own,
# one for each eco_hold_step short, if its setup can spare them. The
# resizer's hold repair is not used here, because it also turned port
# buffers into delay cells, which setup could not spare.
set eco_hold_margin [flow_env TOP_ECO_HOLD_MARGIN 5]
set eco_hold_cell [flow_env TOP_ECO_HOLD_CELL BUFx2_ASAP7_75t_R]
set eco_hold_step 10.0
set eco_hold_setup_cost 25.0
set hold_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[flow_is_register $inst]} {
    set names {D SI}
  } elseif {[$master isBlock] && [$master getName] eq "mtc_slice"} {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getMTerm] getName]
      }
    }
  } else {
    continue
  }
  foreach name $names {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {![llength $pin]} continue
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $eco_hold_margin} continue
    set count [expr {min(3, int(ceil(($eco_hold_margin - $hold) / $eco_hold_step)))}]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $count * $eco_hold_setup_cost} {
      # fewer buffers, if they still clear hold without the margin
      set fewer [expr {int(floor($setup / $eco_hold_setup_cost))}]
      if {$fewer < 1 || $hold + $fewer * $eco_hold_step < 0} {
        puts [format "cannot delay %s: hold %.1f, setup %.1f ps" [get_full_name $pin] $hold $setup]
        continue
      }
      set count $fewer
    }
    lappend hold_pins [list $pin $count]
  }
}
foreach entry $hold_pins {
  lassign $entry pin count
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  }
  $inst setDoNotTouch $kept
}
puts "pins short of $eco_hold_margin ps of hold, delayed through $eco_hold_cell: [llength $hold_pins]"
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc [flow_path reports/eco_drc.rpt] -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer
flow_hook eco_routed
filler_placement [flow_env FLOW_FILL_CELLS]
check_placement

global_connect
flow_save eco
write_verilog -remove_cells [concat [flow_env FLOW_TAP_CELL] [flow_env FLOW_FILL_CELLS]] [flow_path eco.v]
extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
flow_report eco
top_clock_report eco
