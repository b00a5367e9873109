# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps, supply pins on M6 for the top's M7 straps
# The top feeds the slice only where its M7 straps cross these M6 straps, so
# current runs sideways on M6 to the nearest strap of its net. The M6 straps
# therefore take the layer's widest allowed width. M5 straps at half the
# pitch were left out, because their via stacks to M2 took enough M3 and M4
# tracks to cost about 180 ps of setup at global routing.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# tag srams
# The drop analysis draws a macro's current from the middle of each of its
# M4 supply pins, which are only 0.096 um wide. With the slice's M5 straps
# 4.32 um apart that left up to 2 um of such pin between load and via, 1.6%
# of drop even under a full M7 mesh, so the tags get wider M5 straps of
# their own every 0.96 um, over the macros only.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram7_64x28
add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.072 -pitch 0.96 -offset 0.3
# The wide-strap via rule, and any via of three cuts across, fill the pin's
# whole 0.096 um height with M4, which breaks M4.W.3 (no vertical M4 width of
# an even multiple of the minimum). Two plain cuts leave a pad of the minimum
# width, as on the data srams.
add_pdn_connect -grid tags -layers {M4 M5} -dont_use_vias M5_M4widePWR0p864 -max_columns 2
add_pdn_connect -grid tags -layers {M5 M6}

# data srams
# The macros bring their supplies up on M4, which the M5 straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
