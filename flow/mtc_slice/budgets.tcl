source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common liberty.tcl]

proc budget_fail {message} {
  puts "slice budgets: $message"
  exit 1
}

set database [flow_env BUDGET_DEF]
set sdc [flow_env BUDGET_SDC]
set table [flow_env BUDGET_TABLE]
set work [flow_env BUDGET_WORK]
set rules [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
if {$table eq "" || $work eq ""} {
  budget_fail "no table (BUDGET_TABLE) or work folder (BUDGET_WORK)"
}
foreach input [concat [flow_env FLOW_LIBS_SS] [flow_env FLOW_LEFS] [list $database $sdc $rules]] {
  if {$input eq "" || ![file readable $input] || ![file size $input]} {
    budget_fail "missing input '$input'"
  }
}
file delete $table
file mkdir $work [file dirname $table]

# slow corner, functional mode
flow_read_ungated_libs [flow_env FLOW_LIBS_SS] [file join $work liberty_SS]
flow_read_lefs
read_def $database

# The parasitics are read before the constraints, so that the port budgets
# count from the extracted mean clock arrival, and again after them, which
# times the loads that they set.
set spef [file join $work parasitics.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Lines are written as they are measured, and the last one only when the
# session ends well, so a table cut short is refused by its reader.
set stream [open $table w]
proc row {args} {
  puts $::stream [join $args \t]
  flush $::stream
}
row design [[ord::get_db_block] getName]
row constraints $sdc
row layout $database

# port groups: a bus, or a port of its own
set groups [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  regsub {\[[0-9]+\]$} $name {} group
  dict lappend groups $group $port
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Worst setup path of each group: from its inputs to the registers inside,
# or from the registers inside to its outputs. The delay runs from the input
# to the register's data pin, or from the register's clock pin to the output.
dict for {group ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $from $ports -path_delay max -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    row port $group $direction [llength $ports] none
    continue
  }
  # The timer crashed on a path read after its next timing query, so every
  # figure of the path is taken before the launching clock pin is looked up.
  set slack [get_property $worst slack]
  set points [get_property $worst points]
  set start [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] pin]
  set arrival [get_property [lindex $points end] arrival]
  if {$direction eq "output"} {
    set cell [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $clock_pins $cell]} {
      budget_fail "$group is driven from [get_full_name $start], not from a register"
    }
    set start [dict get $clock_pins $cell]
    set launch [get_property $start arrival_max_rise]
  }
  row port $group $direction [llength $ports] [format %.1f $slack] [format %.1f [expr {$arrival - $launch}]] \
    [get_full_name $start] [get_full_name $end]
}

# clock insertion at every register and SRAM clock pin, late rising edge
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $blocks ? "sram" : "register"}]
  lappend sinks [list [get_full_name $pin] $kind [get_property $pin arrival_max_rise]]
}
foreach sink $sinks {
  lassign $sink pin kind arrival
  if {abs($arrival) > 1e6} {
    budget_fail "$pin has no clock arrival"
  }
}
foreach kind {register sram} {
  set chosen [lsearch -all -inline -index 1 $sinks $kind]
  row sinks $kind [llength $chosen]
  if {![llength $chosen]} continue
  set ordered [lsort -real -index 2 $chosen]
  foreach {edge sink} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
    row clock $kind $edge [lindex $sink 0] [format %.1f [lindex $sink 2]]
  }
}
row mean [format %.1f [mean_clock_arrival clk_core]]
row end
close $stream
