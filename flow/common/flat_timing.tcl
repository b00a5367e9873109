source [file join [file dirname [info script]] flow.tcl]

proc flat_fail {message} {
  puts "flat timing: $message"
  exit 1
}

set mode [flow_env FLAT_MODE func]
set corner [flow_env FLAT_CORNER SS]
set out [flow_env FLAT_OUT]
set clock_name [flow_env FLAT_CLOCK clk_core]
set slice_count [flow_env FLAT_SLICE_COUNT 8]
set min_annotated [flow_env FLAT_MIN_ANNOTATED 99.9]
set libs [flow_env FLAT_LIBS]
set sdc [flow_env FLAT_SDC]
set top_netlist [flow_env FLAT_TOP_NETLIST]
set top_spef [flow_env FLAT_TOP_SPEF]
set slice_netlist [flow_env FLAT_SLICE_NETLIST]
set slice_spef [flow_env FLAT_SLICE_SPEF]
set start [clock milliseconds]

# inputs
if {$out eq ""} {
  flat_fail "no output folder (FLAT_OUT)"
}
if {![llength $libs]} {
  flat_fail "no libraries for corner $corner"
}
foreach input [concat $libs [list $sdc $top_netlist $top_spef $slice_netlist $slice_spef]] {
  if {$input eq "" || ![file readable $input] || ![file size $input]} {
    flat_fail "missing input '$input'"
  }
}
file mkdir $out

# flat design, one corner
foreach lib $libs {
  read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design mtc_top

set slices {}
foreach cell [get_cells -quiet -filter "ref_name == mtc_slice" *] {
  if {![get_property $cell is_hierarchical]} {
    flat_fail "[get_full_name $cell] is a black box, the slice netlist did not link"
  }
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
  flat_fail "[llength $slices] slice instances, expected $slice_count"
}
set parts [concat $slices spine]

# The part a pin or cell belongs to is the first element of its path name,
# the spine being everything outside the slices.
proc flat_part {name} {
  set head [lindex [split [string map {\\ {}} $name] /] 0]
  if {[lsearch -exact $::slices $head] >= 0} {
    return $head
  }
  return spine
}

# drivers without parasitics by part, and those of them that drive nothing
proc flat_unannotated {file {loads 0}} {
  report_parasitic_annotation -report_unannotated > $file
  set counts [dict create]
  set unloaded [dict create]
  foreach part $::parts {
    dict set counts $part 0
    dict set unloaded $part 0
  }
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne " "} continue
    set name [string trim $line]
    set part [flat_part $name]
    dict incr counts $part
    if {$loads} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set connected [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$net eq "" || $connected <= 1} {
        dict incr unloaded $part
      }
    }
  }
  close $stream
  return [list $counts $unloaded]
}

# parasitics
# Before any file is read every driver is unannotated, which gives each
# part's total. A driver without loads has no wire to annotate, so it is
# left out of the coverage.
set drivers [lindex [flat_unannotated $out/unannotated_before.txt] 0]
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
lassign [flat_unannotated $out/unannotated.txt 1] missing unloaded

# constraints after the parasitics, so that the port budgets count from
# extracted clock arrivals
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set failures {}

# whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {abs($value) > 1e20} {
    lappend failures "no constrained paths"
  }
}
set worst {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend failures "no $delay path"
    lappend worst - -
  } else {
    lappend worst [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out/paths.rpt

# unconstrained endpoints
# The check prints nothing when there are none.
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set unconstrained 0
set stream [open $out/unconstrained.txt]
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} [read $stream] -> unconstrained
close $stream

# registers, clock gates and clock sinks by part
foreach part $parts {
  dict set starts $part {}
  dict set ends $part {}
  dict set arrivals $part {}
}
foreach cell [all_registers -cells] {
  set part [flat_part [get_full_name $cell]]
  dict lappend starts $part $cell
  dict lappend ends $part $cell
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  dict lappend ends [flat_part [get_full_name $cell]] $cell
}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  dict lappend arrivals [flat_part [get_full_name $pin]] [get_property $pin arrival_max_rise]
}
dict lappend starts spine {*}[all_inputs -no_clocks]
dict lappend ends spine {*}[all_outputs]

# worst slack of the paths that one selection keeps, empty if none
proc flat_worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# slack across each part's edge and within it
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  dict set inputs $slice [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
  dict set outputs $slice [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
  lappend slice_inputs {*}[dict get $inputs $slice]
  lappend slice_outputs {*}[dict get $outputs $slice]
}
set rows {}
foreach part $parts {
  if {$part eq "spine"} {
    set into [list -through $slice_outputs -to [dict get $ends spine]]
    set from [list -from [dict get $starts spine] -through $slice_inputs]
  } else {
    set into [list -through [dict get $inputs $part]]
    set from [list -through [dict get $outputs $part]]
  }
  set within [list -from [dict get $starts $part] -to [dict get $ends $part]]

  set latencies [dict get $arrivals $part]
  set count [llength $latencies]
  if {$count} {
    set low [format %.1f [tcl::mathfunc::min {*}$latencies]]
    set mean [format %.1f [expr {[tcl::mathop::+ {*}$latencies] / $count}]]
    set high [format %.1f [tcl::mathfunc::max {*}$latencies]]
  } else {
    set low ""
    set mean ""
    set high ""
    lappend failures "$part: no $clock_name sinks"
  }
  set total [expr {[dict get $drivers $part] - [dict get $unloaded $part]}]
  set annotated [expr {$total > 0 ? 100.0 * ($total - [dict get $missing $part] + [dict get $unloaded $part]) / $total : 0.0}]
  if {$annotated < $min_annotated} {
    lappend failures [format "%s: %.2f %% of %d drivers annotated, below %.1f %%" $part $annotated $total $min_annotated]
  }

  set row [list $part $count $low $mean $high]
  foreach delay {max min} {
    foreach selection [list $into $from $within] name {into out within} {
      set slack [flat_worst $delay {*}$selection]
      if {$slack eq ""} {
        lappend failures "$part: no $delay paths $name"
      }
      lappend row $slack
    }
  }
  lappend row $total [format %.2f $annotated]
  lappend rows $row
}

# reports
set columns {instance sinks latency_min_ps latency_mean_ps latency_max_ps setup_into_ps setup_out_ps
  setup_within_ps hold_into_ps hold_out_ps hold_within_ps drivers annotated_pct}
set stream [open $out/instances.csv w]
puts $stream [join $columns ,]
foreach row $rows {
  puts $stream [join $row ,]
}
close $stream

set elapsed [expr {([clock milliseconds] - $start) / 1000.0}]
set peak_mb 0
if {![catch {open /proc/self/status} stream]} {
  regexp {VmHWM:\s+([0-9]+) kB} [read $stream] -> peak_kb
  close $stream
  set peak_mb [expr {$peak_kb / 1024}]
}

set summary [list \
  mode $mode corner $corner \
  setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] hold_tns_ps [format %.1f $hold_tns] \
  unconstrained_endpoints $unconstrained \
  worst_setup_from [lindex $worst 0] worst_setup_to [lindex $worst 1] \
  worst_hold_from [lindex $worst 2] worst_hold_to [lindex $worst 3] \
  leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]] \
  run_time_s [format %.0f $elapsed] peak_memory_mb $peak_mb \
  failures [llength $failures]]
set stream [open $out/summary.csv w]
puts $stream "key,value"
foreach {key value} $summary {
  puts $stream "$key,$value"
}
close $stream

set stream [open $out/flat.txt w]
puts $stream "flat timing, mode $mode, corner $corner"
puts $stream ""
foreach {key value} $summary {
  puts $stream [format "%-24s %s" $key $value]
}
puts $stream ""
puts $stream "clock $clock_name insertion at register and SRAM clock pins (late rise arrival, ps),"
puts $stream "and worst slack of paths into, out of and within each instance (ps)"
puts $stream ""
set header "%-22s %6s %7s %7s %7s | %8s %8s %8s | %8s %8s %8s | %8s"
puts $stream [format $header instance sinks min mean max "setup in" out within "hold in" out within annotated]
foreach row $rows {
  set cells [lmap value [lrange $row 0 end-1] { expr {$value eq "" ? "-" : $value} }]
  puts $stream [format "$header %%" {*}[lrange $cells 0 end-1] [lindex $row end]]
}
if {[llength $failures]} {
  puts $stream ""
  puts $stream "failures"
  foreach failure $failures {
    puts $stream "  $failure"
  }
}
close $stream

set stream [open $out/flat.txt]
puts [read $stream]
close $stream
if {[llength $failures]} {
  flat_fail "[llength $failures] failures, see $out/flat.txt"
}
