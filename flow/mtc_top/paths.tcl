source [file join [file dirname [info script]] setup.tcl]

# spine paths of one stage at the slow corner: the request lanes into the
# slices, the return lanes out of them, the grants and the fill broadcast
set stage [flow_env TOP_PATH_STAGE placed]
flow_read_libs
flow_load $stage
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
flow_read_sdc
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "routed"} {
  extract_parasitics -for_timing -ext_model_file [file join [flow_env FLOW_PLATFORM] rcx_patterns.rules]
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set groups {
  request_lanes {-to {gen_slice*/lkp_valid* gen_slice*/lkp_hash* gen_slice*/lkp_tag*}}
  request_credits {-from {gen_slice*/lkp_credit}}
  return_requests {-from {gen_slice*/ret_req*}}
  return_lanes {-from {gen_slice*/ret_data* gen_slice*/ret_tag* gen_slice*/ret_valid* gen_slice*/ret_hit}}
  return_grants {-to {gen_slice*/ret_grant*}}
  fill_broadcast {-to {gen_slice*/fil_valid gen_slice*/fil_hash* gen_slice*/fil_data*}}
  fill_credits {-from {gen_slice*/fil_credit}}
  misses {-from {gen_slice*/mis_req gen_slice*/mis_valid gen_slice*/mis_hash*}}
  miss_grants {-to {gen_slice*/mis_grant}}
}
set report [flow_path reports/${stage}_paths.rpt]
set out [open $report w]
foreach {name selection} $groups {
  lassign $selection option patterns
  set pins [get_pins $patterns]
  set paths [find_timing_paths -path_delay max $option $pins -group_path_count 1000 -unique_paths_to_endpoint]
  set slacks [lmap path $paths { get_property $path slack }]
  set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
  set line [format "%-16s %s: worst slack %.1f ps, %d of %d paths failing" $stage $name \
    [tcl::mathfunc::min {*}$slacks] $failing [llength $slacks]]
  puts $line
  puts $out $line
}
close $out
foreach {name selection} $groups {
  lassign $selection option patterns
  report_checks -path_delay max $option [get_pins $patterns] -fields {slew cap fanout} -digits 1 >> $report
}
