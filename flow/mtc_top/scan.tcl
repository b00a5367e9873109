# scan chains by location, after the first global placement
# The spine's core flops go into eight chains after the slices' 64, and the
# clk_csr flops into the last one. The slices' chains are wired in the rtl.
set first_chain [expr {8 * $slice_chains}]
set core_ids {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend core_ids [expr {$first_chain + $chain}]
}
set csr_id [expr {$first_chain + $scan_chains - 1}]
set core_lengths [scan_stitch clk_core $core_ids {scan_in[%d]} {scan_out[%d]} \
  $scan_max_flops *stage1* BUFx2_ASAP7_75t_R]
set csr_lengths [scan_stitch clk_csr [list $csr_id] {scan_in[%d]} {scan_out[%d]} \
  $scan_max_flops *stage1* BUFx2_ASAP7_75t_R]
puts "scan chains: core [join $core_lengths /], clk_csr $csr_lengths flops"
