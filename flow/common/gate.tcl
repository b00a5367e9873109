source [file join [file dirname [info script]] flow.tcl]

set database [flow_env GATE_DB]
set mode [flow_env GATE_MODE func]
set corner [flow_env GATE_CORNER SS]
set sdc [flow_env GATE_SDC]
set facts_file [flow_env GATE_FACTS]
set layout_checks [flow_env GATE_LAYOUT 0]
set spef [flow_env GATE_SPEF]
set rules [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]

# inputs
if {$facts_file eq ""} {
  puts "gate: no facts file (GATE_FACTS)"
  exit 1
}
if {$spef eq ""} {
  puts "gate: no parasitics file (GATE_SPEF)"
  exit 1
}
foreach input [list $database $sdc $rules] {
  if {$input eq "" || ![file readable $input]} {
    puts "gate: missing input '$input'"
    exit 1
  }
}
set out [file dirname $facts_file]
file mkdir $out

# Facts are written as they are found, and the last line is only written
# when the session ends well, so a crash leaves a file that the judge refuses.
set facts [open $facts_file w]
proc fact {args} {
  puts $::facts [join $args " "]
  flush $::facts
}

# libraries of one corner
# Sign-off times each mode and corner in a session of its own, and the port
# budgets count from the mean clock arrival of that corner alone, so the gate
# does the same. The kit's clock gates time their clock arc only when
# (ENA) + (!ENA * SE) holds, which OpenROAD's timer cannot resolve while case
# analysis holds scan_en, so the registers behind them would lose their clock
# in the shift mode. Copies of those libraries without the condition are read.
set condition {when : "(ENA) + (!ENA * SE)";}
# Each session writes its own copies, since sessions run side by side.
set copies [file join $out liberty_${mode}_$corner]
file mkdir $copies
foreach lib [flow_env FLOW_LIBS_$corner] {
  if {[file extension $lib] eq ".lib"} {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[string first $condition $text] >= 0} {
      set lib [file join $copies [file tail $lib]]
      set stream [open $lib w]
      puts -nonewline $stream [string map [list $condition ""] $text]
      close $stream
    }
  }
  read_liberty $lib
}

# layout
if {[file extension $database] eq ".def"} {
  flow_read_lefs
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
fact design [$block getName]
fact mode $mode
fact corner $corner
fact database $database
fact constraints $sdc

# parasitics
# The first session of a level extracts them, and the others read its file,
# because the extraction rules are the same at every corner. A session without
# them times on placement estimates, so that the other facts still come, and
# the judge fails it.
set extract [flow_env GATE_EXTRACT 0]
set state ""
if {$extract} {
  file delete $spef
  if {[catch {extract_parasitics -ext_model_file $rules; write_spef $spef} message]} {
    set state [list failed [string map {\n " "} $message]]
  }
}
if {$state eq "" && ![file readable $spef]} {
  set state [list missing $spef]
}
if {$state eq "" && [catch {read_spef $spef} message]} {
  set state [list unreadable $spef [string map {\n " "} $message]]
}
if {$state eq ""} {
  set state [expr {$extract ? "extracted" : [list read $spef]}]
}
fact parasitics {*}$state

# The first timing update prints the libraries' own warnings. It is done here
# so that the constraints' window of the log holds only what they caused.
sta::worst_slack -max

# constraints as sign-off reads them, with the clocks propagated through the
# built tree
set ::clock_tree_built 1
puts "gate: constraints of mode $mode from $sdc"
read_sdc $sdc
puts "gate: constraints of mode $mode read"
set_propagated_clock [all_clocks]

# The loads that the constraints set are timed only once the parasitics are
# read again.
if {[lindex $state 0] in {extracted read}} {
  read_spef $spef
} else {
  source [file join [flow_env FLOW_PLATFORM] setRC.tcl]
  estimate_parasitics -placement
}

# unconstrained endpoints
set report [file join $out unconstrained_${mode}_$corner.txt]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set listed 0
set count 0
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    continue
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    fact unconstrained $name
    incr listed
  } elseif {[string trim $line] ne ""} {
    fact unparsed check_setup $line
  }
}
close $stream
fact unconstrained_count $count
fact unconstrained_listed $listed

# worst slack, apart for output ports as sign-off counts them
foreach {side check} {max setup min hold} {
  set worst [dict create pin {} port {}]
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set kind [expr {[get_property $end is_port] ? "port" : "pin"}]
    set slack [get_property $path slack]
    if {![llength [dict get $worst $kind]] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name $end]]
    }
  }
  foreach kind {pin port} item [list $check/$mode/$corner output_$check/$mode/$corner] {
    if {[llength [dict get $worst $kind]]} {
      lassign [dict get $worst $kind] slack end
      fact slack $item [format %.2f $slack] $end
    } else {
      fact slack $item none
    }
  }
}

if {$layout_checks} {
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die [$block getDieArea]

  # placement
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fact unplaced [$inst getName]
      incr unplaced
    }
  }
  fact unplaced_count $unplaced
  set report [file join $out placement.rpt]
  file delete $report
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    fact placement_check failed $report [string map {\n " "} $message]
  } else {
    fact placement_check clean
  }

  # macros placed, inside the die, on the grid and apart
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macro_faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      fact macro_fault $name unplaced
      incr macro_faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
      || [$box yMax] > [$die yMax]} {
      fact macro_fault $name outside_die
      incr macro_faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fact macro_fault $name off_grid
      incr macro_faults
    }
  }
  for {set index 0} {$index < [llength $macros]} {incr index} {
    set first [lindex $macros $index]
    set a [$first getBBox]
    foreach second [lrange $macros $index+1 end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fact macro_fault [$first getName] overlaps [$second getName]
        incr macro_faults
      }
    }
  }
  fact macro_count [llength $macros]
  fact macro_faults $macro_faults

  # supply pins of every instance, macros included, on a net of their kind
  set supply_faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fact supply_fault [$inst getName]/[[$iterm getMTerm] getName] unconnected
        incr supply_faults
      } elseif {[$net getSigType] ne $type} {
        fact supply_fault [$inst getName]/[[$iterm getMTerm] getName] on_[$net getName]
        incr supply_faults
      }
    }
  }
  fact supply_faults $supply_faults

  # each supply net in one piece
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    set name [$net getName]
    set report [file join $out grid_$name.rpt]
    file delete $report
    if {[catch {check_power_grid -net $name -error_file $report} message] || $message ne "1"} {
      fact grid $name broken [string map {\n " "} $message]
    } else {
      fact grid $name connected
    }
  }
  fact supply_nets $supplies

  # signal nets of two pins or more with no wire, block pins counted
  set unrouted 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
      fact unrouted [$net getName] $pins
      incr unrouted
    } else {
      incr routed
    }
  }
  fact routed_nets $routed
  fact unrouted_nets $unrouted
}

fact end
close $facts
