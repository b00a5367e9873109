source [file join [file dirname [info script]] setup.tcl]

flow_read_libs {SS FF}
flow_load routed
read_spef [flow_path routed.spef]
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_dont_use [flow_env FLOW_DONT_USE]
flow_hook loaded
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]

# late clock for input registers short of their share
# The tree builder places an input register up to about 15 ps before the
# mean, which a plain input (port, input buffer, register) cannot spare. Each
# input register with less than eco_setup_margin of setup slack gets a buffer
# of its own on its clock pin, as the reset-gated ones got at the tree, if
# the paths it launches can spare the buffer's delay and its hold can spare
# the 20 ps that the buffer costs at the slow corner (13 ps at the fast one,
# by its Liberty at a leaf clock's slew and one flop's load) and 1 ps more.
# An input's hold is against the spine's 50 ps budget, which flat timing
# replaces by the spine's own launch, so no flat-timing margin is kept here.
# This session reads the routed slice with sign-off's extraction and within
# about 1.5 ps of sign-off's slack, which the setup margin covers.
set eco_setup_margin [flow_env SLICE_ECO_SETUP_MARGIN 4]
set eco_hold_budget [flow_env SLICE_ECO_HOLD_BUDGET 21]
set eco_launch_budget [flow_env SLICE_ECO_LAUNCH_BUDGET 25]
set eco_lag_step 18.0
set eco_max_lags 3

# hold buffers on inputs short of setup
# Hold repair at the tree, on estimated wires, put buffers on some inputs
# whose routed hold no longer needs them, and they now cost the setup that
# those inputs miss. Such a buffer goes when the input's hold slack covers the
# buffer's fast-corner delay and eco_hold_keep besides.
set eco_hold_keep [flow_env SLICE_ECO_HOLD_KEEP 12]
set eco_hold_buffer_delay 12
set surplus {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
  foreach inst [flow_port_chain $bterm] {
    if {![flow_is_register $inst]} continue
    set name [$inst getName]
    if {[get_property [get_pins $name/D] slack_max] >= $eco_setup_margin} continue
    set hold [get_property [get_pins $name/D] slack_min]
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    if {$hold < $eco_hold_buffer_delay + $eco_hold_keep} continue
    dict set surplus $inst [$buffer getName]
  }
}
puts "hold buffers to take off inputs short of setup: [dict size $surplus]"

# SLVT twins for the input registers short of setup
# The twin has the same footprint and a shorter setup time, so no wire
# moves. A register behind the reset gate can be missed by the swap at
# placement, and the gate itself gets its twin too.
set db [ord::get_db]
set faster 0
proc swap_to_slvt {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $master -> base]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_SL]
  if {$twin eq "NULL"} {
    return 0
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
  return 1
}
# The x1 scan flop needs about 0.4 ps less setup and 2 ps less hold than
# the x2, so a short register takes it where its launch can spare both the
# weaker drive and a lag buffer.
set eco_small_register SDFHx1_ASAP7_75t_SL
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
  set previous ""
  foreach inst [flow_port_chain $bterm] {
    if {[flow_is_register $inst]
        && [get_property [get_pins [$inst getName]/D] slack_max] < $eco_setup_margin} {
      if {[regexp {^SDFHx[2-4]_} [[$inst getMaster] getName]]
          && [get_property [get_pins [$inst getName]/QN] slack_max] >= 2 * $eco_launch_budget} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $eco_small_register]
        $inst setDoNotTouch $kept
        incr faster
      }
      incr faster [swap_to_slvt $inst]
      if {$previous ne "" && ![regexp {^(BUF|INV|HB)} [[$previous getMaster] getName]]} {
        incr faster [swap_to_slvt $previous]
      }
    }
    set previous $inst
  }
}
puts "input registers and gates swapped to their SLVT twin: $faster"

# The lag may not take a register past the earliest clock sink by more than
# eco_max_skew at the slow corner, which keeps the slice within its 60 ps of
# skew.
set eco_max_skew [flow_env SLICE_ECO_MAX_SKEW 56]
set sink_min 1e9
foreach inst [$block getInsts] {
  if {[flow_is_register $inst]} {
    set pin [get_pins [$inst getName]/CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet [$inst getName]/clk]
  } else {
    continue
  }
  if {![llength $pin]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < $sink_min} {
    set sink_min $arrival
  }
}
set lag_limit [expr {$sink_min + $eco_max_skew}]
puts [format "earliest clock sink %.1f ps, lagged registers at most %.1f ps" $sink_min $lag_limit]

set lag_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match scan_* [$bterm getName]]} continue
  foreach inst [flow_port_chain $bterm] {
    if {![flow_is_register $inst] || [dict exists $lag_registers $inst] || [dict exists $surplus $inst]} continue
    set name [$inst getName]
    set setup [get_property [get_pins $name/D] slack_max]
    if {$setup >= $eco_setup_margin} continue
    set hold [get_property [get_pins $name/D] slack_min]
    set launch [get_property [get_pins $name/QN] slack_max]
    # one buffer gives about eco_lag_step of setup, and costs each budget once
    set count [expr {min($eco_max_lags, int(ceil(($eco_setup_margin - $setup) / $eco_lag_step)))}]
    set latency [get_property [get_pins $name/CLK] arrival_max_rise]
    while {$count > 0 && ($hold < $count * $eco_hold_budget || $launch < $count * $eco_launch_budget
           || $latency + $count * $eco_lag_step > $lag_limit)} {
      incr count -1
    }
    if {$count == 0} {
      puts [format "cannot lag %s: setup %.1f, hold %.1f, launch %.1f, clock %.1f ps" \
        $name $setup $hold $launch $latency]
    } else {
      puts [format "lag %s by %d: setup %.1f, hold %.1f, launch %.1f ps" $name $count $setup $hold $launch]
      dict set lag_registers $inst $count
    }
  }
}

# hold at the scan inputs
# A chain link between neighbouring flops has almost no wire, so one whose
# capture flop is clocked a little late misses hold at the fast corner once
# routed. Each scan input short of eco_si_hold_margin gets delay cells of its
# own, one for each 15 ps short (a delay cell's fast-corner delay), if its
# shift path can spare them. A register clocked later above is short by its
# lag buffers' 20 ps each more. The margin covers the few ps by which flat
# timing in the top reads hold inside the slice worse than the slice alone.
set eco_si_hold_margin [flow_env SLICE_ECO_SI_HOLD_MARGIN 12]
set eco_si_delay_cell [flow_env SLICE_ECO_SI_DELAY_CELL HB1xp67_ASAP7_75t_R]
set eco_si_delay_step 15.0
set eco_lag_hold_cost 20.0
set eco_si_setup_budget 100
set si_pins {}
foreach inst [$block getInsts] {
  if {![flow_is_register $inst]} continue
  set pin [get_pins -quiet [$inst getName]/SI]
  if {![llength $pin]} continue
  set hold [get_property $pin slack_min]
  if {$hold eq "INF"} continue
  if {[dict exists $lag_registers $inst]} {
    set hold [expr {$hold - [dict get $lag_registers $inst] * $eco_lag_hold_cost}]
  }
  if {$hold >= $eco_si_hold_margin} continue
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup < $eco_si_setup_budget} {
    puts [format "cannot delay %s/SI: hold %.1f, setup %.1f ps" [$inst getName] $hold $setup]
    continue
  }
  set count [expr {min(2, int(ceil(($eco_si_hold_margin - $hold) / $eco_si_delay_step)))}]
  lappend si_pins [list $pin $count]
}
puts "scan inputs short of $eco_si_hold_margin ps of hold: [llength $si_pins]"

# only the new buffers move
# The other cells are locked while the buffers are legalized, and the router
# then redoes only the nets whose pins changed.
remove_fillers
set unchanged {}
set leaving [dict values $surplus]
foreach inst [$block getInsts] {
  if {[$inst getName] in $leaving} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
global_route -start_incremental

# The resizer keeps a hold buffer that sits behind a port's input buffer, so
# each surplus one is taken out by hand: its loads join its input net.
dict for {inst name} $surplus {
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
puts "hold buffers taken off inputs: [dict size $surplus]"
dict for {inst count} $lag_registers {
  unset_dont_touch [get_cells [$inst getName]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $input_clock_lag_cell -load_pins [get_pins [$inst getName]/CLK] \
      -buffer_name eco_clock_lag -net_name eco_clock_lag
  }
  set_dont_touch [get_cells [$inst getName]]
}
puts "input registers clocked later through $input_clock_lag_cell: [dict size $lag_registers]"
foreach entry $si_pins {
  lassign $entry pin count
  set cell [get_cells -of_objects $pin]
  set kept [[$block findInst [get_full_name $cell]] isDoNotTouch]
  unset_dont_touch $cell
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $eco_si_delay_cell -load_pins $pin \
      -buffer_name eco_si_hold -net_name eco_si_hold
  }
  if {$kept} {
    set_dont_touch $cell
  }
}
puts "scan inputs delayed through $eco_si_delay_cell: [llength $si_pins]"

detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc [flow_path reports/eco_drc.rpt] -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer
filler_placement [flow_env FLOW_FILL_CELLS]
check_placement
global_connect

flow_save eco
write_verilog [flow_path eco.v]
extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
flow_report eco
flow_clock_report eco
flow_clock_sinks eco
