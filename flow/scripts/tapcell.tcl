source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_3_macros

# WELL TAPS
# The halo cuts the rows around each macro, which keeps cells off the pin
# fields and leaves no row too short for a tap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

save_stage 2_4_tapcell
