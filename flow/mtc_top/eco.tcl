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

# useful skew at the roots
# A root moves by one pad buffer: eco_pad_step later or earlier at the slow
# corner, and by the pad's measured delay at the fast one. Each root is
# judged by the worst setup slack at its inputs (an ICG's enable counts as
# an input, since the pad goes ahead of the gate) and at the paths that it
# launches. A pad more gives the inputs the step and takes it from the
# launched paths; an input whose hold then falls under eco_skew_margin is
# charged the hold buffers that the hold repair below would give it (10 ps
# of hold for 25 ps of setup each, three at most). A pad less does the
# reverse, and is taken only where the launched paths keep the margin of
# hold without buffers, since their ends lie in other roots. A move is made
# where it raises the worse of the two by eco_skew_gain, and only at roots
# where the worse is under eco_skew_need, so that slack that no path misses
# is left where it is. Paths between
# registers of one root count too, though a move leaves them as they are,
# so the judgement errs on the side of not moving.
# Roots with port registers: sign-off holds port registers within 5% of the
# period (33.3 ps) of the mean clock arrival. A move may not take a root
# beyond eco_port_window of the spine's mean, counting the mean's own shift
# from every move of this stage, unless it brings the root nearer; a root
# beyond the window after the moves takes a pad less, or one more, where
# the worse of its slacks stays above the design's worst setup slack.
# The step is off unless TOP_ECO_USEFUL_SKEW is 1: on the routed top of
# dc2c113 it took sign-off's worst setup slack from -67.0 to -72.5 ps at SS,
# since the later mean made the input paths into the roots that stayed later
# too (runs/top-useful-skew.rst).
set eco_useful_skew [flow_env TOP_ECO_USEFUL_SKEW 0]
set eco_skew_margin [flow_env TOP_ECO_SKEW_MARGIN 5]
set eco_skew_gain [flow_env TOP_ECO_SKEW_GAIN 5]
set eco_skew_need [flow_env TOP_ECO_SKEW_NEED 10]
set eco_port_window [flow_env TOP_ECO_PORT_WINDOW 28]
set port_set [dict create]
foreach inst [flow_port_registers] {
  dict set port_set [$inst getName] 1
}

proc pin_slacks {name pin} {
  set found [get_pins -quiet $name/$pin]
  if {![llength $found]} {
    return {}
  }
  set setup [get_property $found slack_max]
  set hold [get_property $found slack_min]
  if {$setup eq "" || $setup eq "INF"} {
    set setup 1e9
  }
  if {$hold eq "" || $hold eq "INF"} {
    set hold 1e9
  }
  return [list $setup $hold]
}

# worst setup and hold at the root's inputs and at the paths that it
# launches, and the inputs' worst setup after a pad more (with hold buffers)
proc root_slacks {registers gate step_slow step_fast margin} {
  set in_setup 1e9
  set in_hold 1e9
  set out_setup 1e9
  set out_hold 1e9
  set in_later 1e9
  set pins {}
  foreach inst $registers {
    foreach pin {D SI} {
      lappend pins [$inst getName] $pin
    }
  }
  if {$gate ne ""} {
    lappend pins $gate ENA
  }
  foreach {name pin} $pins {
    set slacks [pin_slacks $name $pin]
    if {![llength $slacks]} continue
    lassign $slacks setup hold
    set in_setup [expr {min($in_setup, $setup)}]
    set in_hold [expr {min($in_hold, $hold)}]
    set later [expr {$setup + $step_slow}]
    set short [expr {$margin - ($hold - $step_fast)}]
    if {$short > 0} {
      set buffers [expr {int(ceil($short / 10.0))}]
      set later [expr {$buffers > 3 ? -1e9 : $later - 25.0 * $buffers}]
    }
    set in_later [expr {min($in_later, $later)}]
  }
  foreach inst $registers {
    foreach pin {Q QN} {
      set slacks [pin_slacks [$inst getName] $pin]
      if {![llength $slacks]} continue
      lassign $slacks setup hold
      set out_setup [expr {min($out_setup, $setup)}]
      set out_hold [expr {min($out_hold, $hold)}]
    }
  }
  return [list $in_setup $in_hold $out_setup $out_hold $in_later]
}

# the pad buffers ahead of a root, nearest first
proc root_pads {head_net} {
  set pads {}
  while {1} {
    set source [$head_net getFirstOutput]
    if {$source eq "NULL" || ![regexp {^clk_(re)?pad_} [[$source getInst] getName]]} break
    set pad [$source getInst]
    lappend pads $pad
    set head_net [[$pad findITerm A] getNet]
  }
  return $pads
}

# the pad's delay at the fast corner, from the pads in the tree
set fast_delays {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_(re)?pad_} [$inst getName]]} continue
  set name [$inst getName]
  lappend fast_delays [expr {[get_property [get_pins $name/Y] arrival_min_rise] \
    - [get_property [get_pins $name/A] arrival_min_rise]}]
}
set eco_pad_fast [expr {[llength $fast_delays] ? [tcl::mathop::+ {*}$fast_delays] / [llength $fast_delays] : 12.0}]
puts [format "pad buffer: %.1f ps at the slow corner as taken, %.1f ps at the fast one, mean of %d" \
  $eco_pad_step $eco_pad_fast [llength $fast_delays]]
set design_wns [sta::worst_slack -max]

set moved [dict create]
foreach name $trimmed {
  dict set moved $name 1
}
set moved_roots [dict create]
foreach entry $added {
  dict set moved_roots [lindex $entry 0] 1
}
set shift_registers 0.0
set skew_roots {}
foreach root [pad_root_list $direct_nets] {
  lassign $root name driver net registers
  set driver_inst [$block findInst $driver]
  set gate ""
  if {[string match ICG* [[$driver_inst getMaster] getName]]} {
    set head_net [[$driver_inst findITerm CLK] getNet]
    set gate $driver
  } else {
    set head_net [$block findNet $net]
  }
  set pads [root_pads $head_net]
  set taken 0
  foreach pad $pads {
    if {[dict exists $moved [$pad getName]]} {
      incr taken
    }
  }
  if {$taken} {
    set shift_registers [expr {$shift_registers - $taken * [llength $registers]}]
    continue
  }
  if {[dict exists $moved_roots $name]} {
    set shift_registers [expr {$shift_registers + [llength $registers]}]
    continue
  }
  if {[string match $eco_early_roots $driver] || !$eco_useful_skew} continue
  set ports 0
  foreach inst $registers {
    if {[dict exists $port_set [$inst getName]]} {
      incr ports
    }
  }
  set offset [expr {[mean_arrival $registers] - $spine_mean}]
  set slacks [root_slacks $registers $gate $eco_pad_step $eco_pad_fast $eco_skew_margin]
  lassign $slacks in_setup in_hold out_setup out_hold in_later
  set worst [expr {min($in_setup, $out_setup)}]
  set later [expr {min($in_later, $out_setup - $eco_pad_step)}]
  set earlier [expr {min($in_setup - $eco_pad_step, $out_setup + $eco_pad_step)}]
  set step 0
  if {$worst >= $eco_skew_need} {
  } elseif {$later >= $worst + $eco_skew_gain} {
    set step 1
  } elseif {$earlier >= $worst + $eco_skew_gain && $out_hold - $eco_pad_fast >= $eco_skew_margin
      && [llength $pads]} {
    set step -1
  }
  if {$step != 0} {
    set shift_registers [expr {$shift_registers + $step * [llength $registers]}]
  }
  lappend skew_roots [list $name $driver_inst $head_net $pads $registers $ports $offset $step \
    $slacks $worst $later $earlier]
}
# the spine's mean after every move, and the port registers' window
set mean_shift [expr {$eco_pad_step * $shift_registers / [llength $spine_registers]}]
set later_roots {}
foreach entry $skew_roots {
  lassign $entry name driver_inst head_net pads registers ports offset step slacks worst later earlier
  lassign $slacks in_setup in_hold out_setup out_hold in_later
  set still [expr {$offset - $mean_shift}]
  set after [expr {$still + $step * $eco_pad_step}]
  if {$ports && $step != 0 && abs($after) > $eco_port_window && abs($after) > abs($still)} {
    set step 0
    set after $still
  }
  if {$ports && $step == 0 && $after > $eco_port_window && [llength $pads]
      && $earlier >= $design_wns + $eco_skew_margin && $out_hold - $eco_pad_fast >= $eco_skew_margin} {
    set step -1
    set after [expr {$still - $eco_pad_step}]
  } elseif {$ports && $step == 0 && $after < -$eco_port_window && $later >= $design_wns + $eco_skew_margin} {
    set step 1
    set after [expr {$still + $eco_pad_step}]
  }
  puts [format "root %s: %+.1f ps against the mean, %+.1f after the moves, %d port registers; setup in %.1f out %.1f (a pad more %.1f, less %.1f), hold in %.1f out %.1f; pad buffers %+d" \
    $name $offset $after $ports $in_setup $out_setup $later $earlier $in_hold $out_hold $step]
  if {$ports && abs($after) > $eco_port_window} {
    puts [format "root %s: port registers %.1f ps from the mean after the moves, over %.1f" $name $after $eco_port_window]
  }
  if {$step > 0} {
    lappend added [list $name $driver_inst $head_net]
    lappend later_roots $registers
  } elseif {$step < 0} {
    lappend trimmed [[lindex $pads 0] getName]
  }
}
puts [format "useful skew: the spine's mean moves %+.1f ps" $mean_shift]
# registers whose clock comes later keep their inputs' hold buffers
set padded_registers [dict create]
foreach registers $later_roots {
  foreach inst $registers {
    dict set padded_registers [$inst getName] 1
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
    if {[dict exists $padded_registers $name]} continue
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
  if {[llength [lmap inst $registers { expr {[dict exists $padded_registers [$inst getName]] ? 1 : [continue]} }]]} continue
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
