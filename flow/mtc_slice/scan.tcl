# scan chains by location, after the first global placement
# The slice has no synchronizer, but the rule is kept for the shared stitcher.
# Boundary registers move to their pins later, so no chain starts or ends on one.
set chain_ids {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_ids $chain
}
set lengths [scan_stitch clk_core $chain_ids {scan_in[%d]} {scan_out[%d]} \
  $scan_max_flops *stage1* BUFx2_ASAP7_75t_R [flow_port_registers]]
puts "scan chains [llength $lengths], longest [tcl::mathfunc::max {*}$lengths] flops"
