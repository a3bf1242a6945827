# HOLD AT THE TOP'S INPUTS ON THE ROUTED TOP
# The 1.0 GHz top's settings and reasons (input_hold.tcl), with S256's shift constraints, whose RAM derates
# name S256's staging RAM.
source [file join [file dirname [info script]] input_hold.tcl]
if {[string match *_shift_* $::env(STAGE)]} {
  set ::env(INPUT_HOLD_SDC) constraints/s256/hpt_top.shift.sdc
}
