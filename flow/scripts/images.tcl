read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Signal wires would hide the cells, macros and grid, so only the clock
# nets are drawn with them.
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Signal false} $::env(IMAGE_FILE)
