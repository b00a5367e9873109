source [file join [file dirname [info script]] flow.tcl]

proc ir_fail {message} {
  puts "static ir: $message"
  exit 1
}

set out [flow_env IR_OUT]
set def [flow_env IR_DEF]
set lefs [flow_env IR_LEFS]
set instances [flow_env IR_INSTANCES]
set sources [flow_env IR_SOURCES]
set macro_mw [flow_env IR_MACRO_MW]
set block_mw [flow_env IR_BLOCK_MW]
set supply [flow_env IR_SUPPLY 0.7]
set rails [flow_env IR_RAILS {VDD VSS}]

# inputs
if {$out eq ""} {
  ir_fail "no output folder (IR_OUT)"
}
foreach input [concat $lefs [list $def $instances] [lmap rail $rails { file join $sources $rail.sources }]] {
  if {$input eq "" || ![file readable $input] || ![file size $input]} {
    ir_fail "missing input '$input'"
  }
}
file mkdir $out
foreach rail $rails {
  file delete -force [file join $out $rail.log] [file join $out $rail.voltage.csv]
}

# The cell libraries are left out, because with them loaded the solver gave
# many times the drop from the same instance powers.
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and via resistances in ohms. The technology LEF gives none, so these
# are the platform's figures per micron times each layer's width, with M8, M9
# and the pad layer taken as M7 and V9 as V8.
set resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# instance power
set insts [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set insts $name [$inst getName]
  dict lappend masters [[$inst getMaster] getName] $name
}

set watts [dict create]
set stream [open $instances]
gets $stream header
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    ir_fail "$instances: unread line '$line'"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $stream
if {![dict size $watts]} {
  ir_fail "$instances holds no instance"
}

# SRAM estimates on top of their Liberty power
set estimate 0.0
foreach {master mw} $macro_mw {
  foreach name [expr {[dict exists $masters $master] ? [dict get $masters $master] : {}}] {
    if {![dict exists $watts $name]} {
      ir_fail "no power for $name"
    }
    dict set watts $name [expr {[dict get $watts $name] + $mw * 1e-3}]
    set estimate [expr {$estimate + $mw * 1e-3}]
  }
}
puts [format "sram estimate: %.6f W" $estimate]

# A slice's timing view carries no power of its cells, so each slice
# instance takes the whole of the slice's own run in the same mode.
foreach {master mw} $block_mw {
  if {![dict exists $masters $master]} {
    ir_fail "the layout has no instance of $master"
  }
  foreach name [dict get $masters $master] {
    dict set watts $name [expr {$mw * 1e-3}]
  }
  puts [format "%s: %d instances at %.6f W" $master [llength [dict get $masters $master]] [expr {$mw * 1e-3}]]
}

set total 0.0
dict for {name power} $watts {
  if {![dict exists $insts $name]} {
    ir_fail "the layout has no instance $name"
  }
  set_pdnsim_inst_power -inst [dict get $insts $name] -power $power
  set total [expr {$total + $power}]
}
puts [format "instances: %d, %.6f W" [dict size $watts] $total]

# The solver draws a block instance's whole current at one node, tied to
# every shape of its supply pins. With IR_BLOCK_SPREAD, each block instance
# draws it instead in equal shares at the top's vias onto the top layer of
# its supply pins: a sink cell stands at each via, the pins on that layer
# become plain wires and the instance leaves the net.
if {[flow_env IR_BLOCK_SPREAD 0]} {
  set layers [dict create]
  set pins [dict create]

  # supply pins of the blocks, on their top layer
  foreach {master mw} $block_mw {
    foreach name [dict get $masters $master] {
      set inst [$block findInst [dict get $insts $name]]
      foreach rail $rails {
        set iterm [$inst findITerm $rail]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail} {
          ir_fail "$name has no pin on $rail"
        }
        set layer ""
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$layer eq "" || $level > [$layer getRoutingLevel]} {
              set layer [$box getTechLayer]
            }
          }
        }
        set rects {}
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} {
              continue
            }
            set corners {}
            foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
              set point [odb::new_Point $x $y]
              $transform apply $point
              lappend corners [$point getX] [$point getY]
            }
            lassign $corners x0 y0 x1 y1
            lappend rects [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          }
        }
        dict set layers [$layer getName] 1
        dict set pins $name $rail [list $inst $iterm $layer $rects [expr {$mw * 1e-3}]]
      }
    }
  }
  if {![dict size $pins]} {
    ir_fail "no block to spread (IR_BLOCK_MW)"
  }

  # A sink's pin is a square of the layer's width, set on the via's centre,
  # where the solver has its node.
  set units [$block getDbUnitsPerMicron]
  set sink_lef [file join $out sinks.lef]
  set stream [open $sink_lef w]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  foreach layer [dict keys $layers] {
    set side [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
    foreach rail $rails {
      set use [expr {[string match VSS* $rail] ? "GROUND" : "POWER"}]
      puts $stream "MACRO ${rail}_sink_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
      puts $stream "  PIN $rail\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 $side $side ;\n    END\n  END $rail"
      puts $stream "END ${rail}_sink_$layer\n"
    }
  }
  puts $stream "END LIBRARY"
  close $stream
  read_lef $sink_lef

  foreach rail $rails {
    set net [$block findNet $rail]

    # vias of the rail by lower layer
    set vias [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict lappend vias [[$via getBottomLayer] getName] [$box getViaXY]
      }
    }

    # sinks at the vias onto each block's pins
    set applied $total
    dict for {name rail_pins} $pins {
      lassign [dict get $rail_pins $rail] inst iterm layer rects power
      set bounds [$inst getBBox]
      set points [dict create]
      foreach point [expr {[dict exists $vias [$layer getName]] ? [dict get $vias [$layer getName]] : {}}] {
        lassign $point x y
        if {$x < [$bounds xMin] || $x > [$bounds xMax] || $y < [$bounds yMin] || $y > [$bounds yMax]} {
          continue
        }
        foreach rect $rects {
          lassign $rect x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict set points $point 1
            break
          }
        }
      }
      set count [dict size $points]
      if {!$count} {
        ir_fail "$name: no $rail via onto its [$layer getName] pins"
      }

      set master [[ord::get_db] findMaster ${rail}_sink_[$layer getName]]
      set half [expr {[$master getWidth] / 2}]
      set share [expr {$power / $count}]
      set index 0
      foreach point [dict keys $points] {
        lassign $point x y
        set sink [odb::dbInst_create $block $master "[$inst getName].${rail}_sink_[incr index]"]
        $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
        $sink setPlacementStatus FIRM
        set pin [$sink findITerm $rail]
        $pin connect $net
        $pin setSpecial
        set_pdnsim_inst_power -inst [$sink getName] -power $share
      }
      set wire [odb::dbSWire_create $net ROUTED]
      foreach rect $rects {
        odb::dbSBox_create $wire $layer {*}$rect STRIPE
      }
      $iterm disconnect
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
      set applied [expr {$applied - $power + $share * $count}]
      puts [format "%s: %d %s sinks at %.9f W" $name $count $rail $share]
    }
    if {abs($applied - $total) > 1e-9} {
      ir_fail [format "%s: %.9f W applied against %.9f W" $rail $applied $total]
    }
    puts [format "%s: %.6f W applied" $rail $applied]
  }
}

# Each rail is fed at its sources alone. The solver feeds a net over all its
# block pins, and a slice's pins span whole M6 straps, so the pins become
# plain wires and one new pin holds a square of strap width at each source.
proc feed_at_sources {rail path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    ir_fail "the layout has no net $rail"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${rail}_source]
  }
  set bpin [odb::dbBPin_create $bterm]
  set units [$block getDbUnitsPerMicron]
  set count 0
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name x y size
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ![string is double -strict $size]} {
      ir_fail "$path: unread line '$line'"
    }
    set half [expr {$size / 2.0}]
    set corners [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    odb::dbBox_create $bpin $layer {*}[lmap value $corners { expr {round($value * $units)} }]
    incr count
  }
  close $stream
  if {!$count} {
    ir_fail "$path holds no source"
  }
  $bpin setPlacementStatus FIRM
  puts "$rail: $count sources"
}

foreach rail $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {[string match VSS* $rail] ? 0.0 : $supply}]
  feed_at_sources $rail [file join $sources $rail.sources]
}
foreach rail $rails {
  tee -file [file join $out $rail.log] [list analyze_power_grid -net $rail -voltage_file [file join $out $rail.voltage.csv]]
}
puts "static ir: done"
