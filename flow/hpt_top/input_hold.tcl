# HOLD AT THE TOP'S INPUTS ON THE ROUTED TOP
# Read by the input hold stages of the top at both grades. The top's flow repairs hold with a margin of 10 ps against
# the register that its own session takes as the port budgets' reference. On release 1.2.1's first record
# build sign-off took another and read +1.93 ps at snoop3_addr[21] at FF, and flat timing, whose session
# counts the top's budgets from the mean over the slices' registers as well, read -8.97 ps there: its
# reference was 10.9 ps earlier. The stages repair the clk inputs against the earliest register within 0.5 ps
# of the mean clock arrival, with the spread of those registers and 16 ps more, which covers flat timing's
# reference with about 5 ps to spare.
# The grade's top read +7.3 ps in sign-off and -2.29 ps in flat timing at snoop1_addr[30] at FF on the second
# record build, and takes the same stages in func.
# Shift times the test and reset inputs that func leaves to the crossings' bounds: with the func stages
# alone flat timing read -1.31 ps at FF in shift from bist_start to its synchronizer. A third stage repairs
# the shift mode at FF.
set ::env(INPUT_HOLD_WINDOW) 0.5
set ::env(INPUT_HOLD_EXTRA) 16.0
if {[string match *_shift_* $::env(STAGE)]} {
  set ::env(INPUT_HOLD_SDC) constraints/hpt_top.shift.sdc
}
