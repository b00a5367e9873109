# scan chains by location, after the first global placement
# The spine's core flops go into eight chains after the slices' 64, and the
# clk_csr flops into the last one. The slices' chains are wired in the rtl.
set first_chain [expr {8 * $slice_chains}]
set core_ids {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend core_ids [expr {$first_chain + $chain}]
}
set csr_id [expr {$first_chain + $scan_chains - 1}]

# clock roots of the core flops
# A flop behind a clock gate hangs from that gate's tree, any other from the
# tap of its band: the foot below pair 3, the two mid taps either side of the
# mid station, and the head above pair 0. Chains that passed from one root to
# another at every few links took thousands of hold buffers and still missed
# hold at sign-off, so each chain takes one root's flops after another.
set scan_tap_levels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "mtc_slice"} continue
  set box [$inst getBBox]
  lappend scan_tap_levels [expr {([$box yMin] + [$box yMax]) / 2}]
}
set scan_tap_levels [lsort -integer -unique $scan_tap_levels]
set scan_tap_levels [list [lindex $scan_tap_levels 0] \
  [expr {([lindex $scan_tap_levels 1] + [lindex $scan_tap_levels 2]) / 2}] [lindex $scan_tap_levels 3]]

proc scan_root {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  lassign [$inst getLocation] x y
  set band 0
  foreach level $::scan_tap_levels {
    if {$y >= $level} {
      incr band
    }
  }
  return "tap $band"
}

set core_lengths [scan_stitch clk_core $core_ids {scan_in[%d]} {scan_out[%d]} \
  $scan_max_flops *stage1* BUFx2_ASAP7_75t_R {} scan_root]
set csr_lengths [scan_stitch clk_csr [list $csr_id] {scan_in[%d]} {scan_out[%d]} \
  $scan_max_flops *stage1* BUFx2_ASAP7_75t_R]
puts "scan chains: core [join $core_lengths /], clk_csr $csr_lengths flops"
