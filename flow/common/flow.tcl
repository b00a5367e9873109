proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# extra options of the place-and-route tool for one step, from its hook file
proc flow_options {step} {
  if {[info exists ::flow_options($step)]} {
    return $::flow_options($step)
  }
  return {}
}

# commands of the place-and-route tool's own at a point of a stage
proc flow_hook {point} {
  if {[info exists ::flow_hooks($point)]} {
    uplevel #0 $::flow_hooks($point)
  }
}

if {[flow_env FLOW_HOOKS] ne ""} {
  source [flow_env FLOW_HOOKS]
}

proc flow_path {name} {
  return [file join [flow_env FLOW_OUT] $name]
}

proc flow_read_lefs {} {
  foreach lef [flow_env FLOW_LEFS] {
    read_lef $lef
  }
}

# Reads the slow corner alone, or the corners named in FLOW_CORNERS (each
# with its list in FLOW_LIBS_<corner>) for hold work and views.
proc flow_read_libs {{corners {}}} {
  if {[llength $corners] <= 1} {
    set corner [expr {[llength $corners] ? [lindex $corners 0] : "SS"}]
    foreach lib [flow_env FLOW_LIBS_$corner] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [flow_env FLOW_LIBS_$corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc flow_read_sdc {{file ""}} {
  if {$file eq ""} {
    set file [flow_env FLOW_SDC]
  }
  read_sdc $file
  source [file join [flow_env FLOW_PLATFORM] setRC.tcl]
}

proc flow_load {stage} {
  read_db [flow_path $stage.odb]
}

proc flow_save {stage} {
  write_db [flow_path $stage.odb]
  write_def [flow_path $stage.def]
}

# setup timing and design-rule summary of a stage, in the log and in a report
proc flow_report {stage} {
  set report [flow_path reports/$stage.rpt]
  file mkdir [file dirname $report]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set line [format "stage %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    $stage $wns $tns $hold]
  puts $line
  set out [open $report w]
  puts $out $line
  close $out
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}

proc flow_is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The register behind a gate whose only load is that register's D pin, as
# where a synchronous reset is folded into a port register's input.
proc flow_gate_register {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [[[lindex $outputs 0] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {[flow_is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
    return [$load getInst]
  }
  return ""
}

# The registers at one port, from the pin inwards: those that take an input
# straight, or the one that drives an output through buffers and inverters,
# with those buffers and inverters.
proc flow_port_chain {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return {}
  }
  set chain {}
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {[flow_is_register $inst] && $pin eq "D"} {
            lappend chain $inst
          } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend chain $inst
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          } else {
            set register [flow_gate_register $inst]
            if {$register ne ""} {
              lappend chain $inst $register
            }
          }
        }
      }
      set nets $next
    }
    return $chain
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend chain $driver
    if {[flow_is_register $driver]} {
      return $chain
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc flow_port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend found {*}[flow_port_chain $bterm]
  }
  return [lsort -unique $found]
}

# Moves each port's chain next to its pin, cell after cell inwards, ahead of
# legalization. Successive pins along the edge take turns over lanes that
# start lane_width microns apart, so that pins closer than a cell's width do
# not pile their cells onto one spot. Ports matching skip are left alone,
# and a cell shared by two ports stays with the first.
proc flow_snap_port_registers {{skip {}} {lanes 1} {lane_width 2.5}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  set ::flow_snapped {}
  set done [dict create]
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact [lmap pattern $skip { string match $pattern $name }] 1] >= 0} continue
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} continue
    set gaps [list [expr {$x - [$core xMin]}] [expr {[$core xMax] - $x}] \
      [expr {$y - [$core yMin]}] [expr {[$core yMax] - $y}]]
    set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    lappend pins [list $bterm $edge [expr {$edge < 2 ? $y : $x}] $x $y]
  }
  set rank [dict create]
  foreach pin [lsort -integer -index 1 [lsort -real -index 2 $pins]] {
    lassign $pin bterm edge along x y
    set chain {}
    foreach inst [flow_port_chain $bterm] {
      if {![dict exists $done $inst]} {
        dict set done $inst 1
        lappend chain $inst
      }
    }
    if {![llength $chain]} continue
    dict incr rank $edge
    set lane [expr {([dict get $rank $edge] - 1) % $lanes}]
    set depth [expr {round($lane * $lane_width * $dbu)}]
    foreach inst $chain {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      switch $edge {
        0 { set lx [expr {$x + $depth}]; set ly [expr {$y - $height / 2}]; set step $width }
        1 { set lx [expr {$x - $depth - $width}]; set ly [expr {$y - $height / 2}]; set step $width }
        2 { set lx [expr {$x - $width / 2}]; set ly [expr {$y + $depth}]; set step $height }
        3 { set lx [expr {$x - $width / 2}]; set ly [expr {$y - $depth - $height}]; set step $height }
      }
      set lx [expr {min(max($lx, [$core xMin]), [$core xMax] - $width)}]
      set ly [expr {min(max($ly, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation [expr {round($lx)}] [expr {round($ly)}]
      $inst setPlacementStatus PLACED
      lappend ::flow_snapped $inst
      set depth [expr {$depth + $step}]
      incr moved
    }
  }
  return $moved
}

# clock arrival at the slow corner: flops, and each macro against their mean
proc flow_clock_report {stage} {
  set report [flow_path reports/${stage}_clock.rpt]
  set out [open $report w]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set line [format "flops %d latency min %.1f mean %.1f max %.1f skew %.1f ps" \
    $count $low $mean $high [expr {$high - $low}]]
  puts $line
  puts $out $line
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      set arrival [get_property $pin arrival_max_rise]
      set line [format "%s latency %.1f ps, %+.1f ps from the flops' mean" \
        [$inst getName] $arrival [expr {$arrival - $mean}]]
      puts $line
      puts $out $line
    }
  }
  close $out
}

# Moves the registers of one direction's port chains to the scan flop named
# by flop in another threshold flavour (SL for ASAP7's SLVT), and the other
# cells of output chains to that flavour, ports matching skip aside.
proc flow_port_cells {direction flop flavour {skip {}}} {
  set db [ord::get_db]
  set swapped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne $direction} continue
    set name [$bterm getName]
    if {[lsearch -exact [lmap pattern $skip { string match $pattern $name }] 1] >= 0} continue
    foreach inst [flow_port_chain $bterm] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_[A-Z]+$} $master -> base]} continue
      if {[flow_is_register $inst]} {
        regsub {^[^_]+} $base $flop base
      } elseif {$direction ne "OUTPUT"} {
        continue
      }
      set twin ${base}_$flavour
      if {$twin eq $master} continue
      set twin_master [$db findMaster $twin]
      if {$twin_master ne "NULL"} {
        $inst swapMaster $twin_master
        incr swapped
      }
    }
  }
  return $swapped
}

# Latency of every register and macro clock pin at each corner, early and
# late, for the project's clock scripts.
proc flow_clock_sinks {stage} {
  set report [flow_path reports/${stage}_clock_sinks.tsv]
  set out [open $report w]
  puts $out "pin\tkind\tcorner\tearly_ps\tlate_ps"
  set corners [lmap scene [sta::scenes] { $scene name }]
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        puts $out [join [list [get_full_name $pin] $kind $corner $early $late] \t]
      }
    }
  }
  close $out
}
