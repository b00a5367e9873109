foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros over the M1 to M3 wires
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {Layers/M4 false} {Layers/M5 false}
  {Layers/M6 false} {Layers/V4 false} {Layers/V5 false} {Misc/Regions true}} {
  lappend options -display_option $control
}
save_image -resolution 0.1 {*}$options $::env(LAYOUT_IMAGE)
