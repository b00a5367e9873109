source [file join [file dirname [info script]] flow.tcl]

proc power_fail {message} {
  puts "power: $message"
  exit 1
}

set out [flow_env POWER_OUT]
set def [flow_env POWER_DEF]
set lefs [flow_env POWER_LEFS]
set libs [flow_env POWER_LIBS]
set spef [flow_env POWER_SPEF]
set sdc [flow_env POWER_SDC]
set activity [flow_env POWER_ACTIVITY]

# inputs
if {$out eq ""} {
  power_fail "no output folder (POWER_OUT)"
}
if {![llength $libs]} {
  power_fail "no libraries (POWER_LIBS)"
}
foreach input [concat $lefs $libs [list $def $spef $sdc $activity]] {
  if {$input eq "" || ![file readable $input] || ![file size $input]} {
    power_fail "missing input '$input'"
  }
}
file mkdir $out
foreach name {power.txt annotation.txt instances.tsv} {
  file delete -force [file join $out $name]
}

# design at the power corner
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ns -power W

# activity of every net, set on all its pins
set nets [dict create]
set stream [open $activity]
gets $stream header
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  lassign $fields name density duty
  if {[llength $fields] != 3 || ![string is double -strict $density] || ![string is double -strict $duty]} {
    power_fail "$activity: unread line '$line'"
  }
  dict set nets $name [list $density $duty]
}
close $stream
if {![dict size $nets]} {
  power_fail "$activity holds no net"
}

set found 0
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $nets $name]} continue
  lassign [dict get $nets $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr found
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $nets $name]} {
    lassign [dict get $nets $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "activity: $found of [dict size $nets] nets in the table found"

report_activity_annotation > [file join $out annotation.txt]
report_power -digits 6 > [file join $out power.txt]

# each instance, for the static drop
set scene [sta::cmd_scene]
set table [open [file join $out instances.tsv] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  puts $table [join [list $name [get_property $cell ref_name] {*}[sta::instance_power $cell $scene]] \t]
}
close $table
puts "power: done"
