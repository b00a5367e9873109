set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, cells first so that they set the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers stay as the rtl names them, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# clock is taken as ideal here rather than as a tree ahead of the ports.
set_clock_latency 0 [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
write_netlist $out/$top.v
report_cell_usage -flat > $out/cell_usage.rpt

# cell counts by kind and threshold flavour
set kinds {flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 logic 0}
set flavours {R 0 L 0 SL 0}
set usage [open $out/cell_usage.rpt]
while {[gets $usage line] >= 0} {
  if {![regexp {^\s*([0-9]+)\s+[0-9.]+\s+(\S+)$} $line -> count cell]} continue
  if {$cell eq "cells"} continue
  switch -glob $cell {
    DFF* - SDF* { set kind flops }
    ICG* { set kind clock_gates }
    BUF* - HB* { set kind buffers }
    INV* { set kind inverters }
    fakeram* { set kind macros }
    default { set kind logic }
  }
  dict incr kinds $kind $count
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour]} {
    dict incr flavours $flavour $count
  }
}
close $usage
set counts [open $out/cell_counts.txt w]
set cells 0
dict for {flavour count} $flavours {
  incr cells $count
}
puts $counts "cells $cells"
dict for {kind count} $kinds {
  puts $counts "$kind $count"
}
dict for {flavour count} $flavours {
  puts $counts [format "vt_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max(1, $cells)}]]
}
close $counts
report_design_area > $out/area.rpt
report_checks -path_count 20 -format end > $out/timing_ends.rpt
report_checks -path_count 5 > $out/timing_paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
