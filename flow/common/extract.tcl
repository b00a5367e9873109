source [file join [file dirname [info script]] flow.tcl]

# parasitics and netlist of one routed database, for timing outside the flow
set database [flow_env EXTRACT_DB]
set spef [flow_env EXTRACT_SPEF]
set netlist [flow_env EXTRACT_NETLIST]
set rules [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
foreach input [list $database $rules] {
  if {![file readable $input]} {
    puts "extract: missing input $input"
    exit 1
  }
}
file mkdir [file dirname $spef] [file dirname $netlist]

read_db $database
extract_parasitics -for_timing -ext_model_file $rules
write_spef $spef

# taps and fillers have no timing view
write_verilog -remove_cells [concat [flow_env FLOW_TAP_CELL] [flow_env FLOW_FILL_CELLS]] $netlist

if {![file size $spef] || ![file size $netlist]} {
  puts "extract: empty output from $database"
  exit 1
}
