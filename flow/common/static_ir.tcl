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
