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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants wider via spacing above M6 than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: M7 straps that cross every M6 strap of the slice
# Seven straps an eighth of the slice's width apart, symmetric about its
# centre line and starting and ending with VDD, so a mirrored slice sees the
# same net at the same slice coordinate (15 to 105 um on a 120 um slice).
set strap_step [expr {$slice_width / 8.0}]
define_pdn_grid -name slice -macro -cells mtc_slice -orient {R0 MY} -voltage_domains CORE
add_pdn_stripe -grid slice -layer M7 -nets VDD -width 0.544 -pitch [expr {2 * $strap_step}] \
  -offset $strap_step -number_of_straps 4
add_pdn_stripe -grid slice -layer M7 -nets VSS -width 0.544 -pitch [expr {2 * $strap_step}] \
  -offset [expr {2 * $strap_step}] -number_of_straps 3
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch {0.1 0.1}

pdngen
