source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_1_floorplan
source $::env(RESULTS_DIR)/plan.tcl

# PORTS ON THE EAST EDGE OF THE LOWER BAND
# The plan orders the ports by group from north to south (snoop, control and
# status, clock and reset, link, BIST, scan), so each group faces its partner
# in the spine.
foreach pin $plan_pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $::env(PIN_SIZE)
}

save_stage 2_2_pins
