source [file join [file dirname [info script]] flow.tcl]

# parasitics of a routed DEF by OpenROAD's extractor, which sign-off uses
# The place-and-route tool's own extraction spreads a net's coupling along
# its segments where this one lumps it, which read each clock stage 1 to 2 ps
# faster than sign-off does, so the ECO stages decide on these parasitics.
set def [flow_env SPEF_DEF]
set spef [flow_env SPEF_OUT]
set rules [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
foreach input [list $def $rules] {
  if {$input eq "" || ![file readable $input]} {
    puts "spef: missing input '$input'"
    exit 1
  }
}

flow_read_lefs
read_def $def
extract_parasitics -ext_model_file $rules
write_spef $spef
if {![file size $spef]} {
  puts "spef: empty output from $def"
  exit 1
}
