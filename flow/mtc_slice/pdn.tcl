# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps, supply pins on M6 for the top's M7 straps
# The top feeds the slice only where its M7 straps cross these M6 straps,
# every 19.75 um for VDD and 39.5 um for VSS, so the current of the tag stack
# and of the logic beside it runs sideways on M6. The M6 straps therefore
# take the layer's widest allowed width. M5 straps at half the pitch were
# left out, because their via stacks to M2 took enough M3 and M4 tracks to
# cost about 180 ps of setup at global routing.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# sram supplies
# The macros bring their supplies up on M4, which the M5 straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
