# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine, head and foot: rails, M5 and M6 straps, M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 2.0
# M8 and M9 carry only power, at 0.4 ohm a square. M9 takes the 2 um that
# the technology allows. At 2 um on M8 the grid's channel straps between
# pairs stood 0.06 um apart, so M8 keeps 1.6 um. The current from a bump
# runs along M8 to the M7 straps, so M8 has a strap of each net every 20 um
# (every 40 um gave 5.75% of drop on VDD at sign-off). An earlier grid with
# 2 um straps on both M8 and M9 every 10 um left 15,774 router violations
# in the head after the second pass.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants wider via spacing above M6 than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
# Via arrays under the wide straps are capped: 16 by 16 cuts at most.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.1 0.1} -max_rows 16 -max_columns 16
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 16 -max_columns 16

# slices: M7 straps that cross every M6 strap of the slice
# VDD and VSS straps stand in pairs 1.28 um apart, over the tag stack, the
# outer data column and the logic between, so no macro's current runs far
# along M6. The pairs are mirrored about the slice's centre line, so an MY
# slice sees the same net at the same slice coordinate as an R0 one.
# The slice's drop analysis keeps a node every 0.64 um along each M6 strap
# and loses a feed point whose crossing holds none. The 128 um slice is 200
# such steps wide, so a strap and its mirror image stand at the same
# distance from their nearest nodes.
set pair_centres {7.96 24.60 41.88 61.72}
define_pdn_grid -name slice -macro -cells mtc_slice -orient {R0 MY} -voltage_domains CORE
foreach centre $pair_centres {
  foreach net {VDD VSS} x [list [expr {$centre - 0.64}] [expr {$centre + 0.64}]] {
    add_pdn_stripe -grid slice -layer M7 -nets $net -width 0.544 -offset $x \
      -pitch $slice_width -number_of_straps 1
    add_pdn_stripe -grid slice -layer M7 -nets $net -width 0.544 -offset [expr {$slice_width - $x}] \
      -pitch $slice_width -number_of_straps 1
  }
}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch {0.1 0.1} -max_rows 16 -max_columns 16

pdngen
