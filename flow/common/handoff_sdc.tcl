source [file join [file dirname [info script]] flow.tcl]
source [file join [file dirname [info script]] liberty.tcl]

proc handoff_fail {message} {
  puts "handoff constraints: $message"
  exit 1
}

set design [flow_env HANDOFF_DEF]
set spef [flow_env HANDOFF_SPEF]
set sdc [flow_env HANDOFF_MODE_SDC]
set out [flow_env HANDOFF_SDC_OUT]
set work [flow_env HANDOFF_WORK]
set clocks [flow_env HANDOFF_CLOCKS clk_core]

# inputs
if {$out eq "" || $work eq ""} {
  handoff_fail "no output file (HANDOFF_SDC_OUT) or work folder (HANDOFF_WORK)"
}
foreach input [concat [flow_env FLOW_LIBS_SS] [flow_env FLOW_LEFS] [list $design $spef $sdc]] {
  if {$input eq "" || ![file readable $input] || ![file size $input]} {
    handoff_fail "missing input '$input'"
  }
}
file delete $out
file mkdir [file dirname $out]

# slow corner, at which the budgets' reference pins are chosen
flow_read_ungated_libs [flow_env FLOW_LIBS_SS] [file join $work [file rootname [file tail $out]]]
flow_read_lefs
read_def $design
read_spef $spef

# The constraints are read after the parasitics, so that the reference pin of
# each port budget is the register nearest the extracted mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    handoff_fail "$sdc defines no clock $clock"
  }
}

write_sdc -no_timestamp $out
if {![file exists $out] || ![file size $out]} {
  handoff_fail "nothing written to $out"
}
puts [format "handoff constraints: wrote %s from %s, setup WNS %.1f ps, hold WNS %.1f ps at SS" \
  $out $sdc [sta::worst_slack -max] [sta::worst_slack -min]]
