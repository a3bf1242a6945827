read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# VIEW
# Blocks and macros are drawn filled with their names, and cells in detail.
# Wires, fill and blockages would hide them at 500 pixels, so signal and
# clock nets are left out, and of the supply only the VDD straps on M5,
# which are thin enough to stay faint.
set hidden {Nets/Signal Nets/Clock Nets/Ground {Instances/Physical/Fill cell} Blockages/Placement Blockages/Routing}
foreach layer {M1 M2 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option {{Misc/Detailed view} true}

save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
