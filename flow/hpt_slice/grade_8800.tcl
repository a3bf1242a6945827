# SPEED GRADE 8800
# Hold into the inputs gets a stage of its own, against the guard constraints beside this file.
set ::env(TEST_HOLD_SDC) flow/hpt_slice/grade_8800.hold.sdc

# HOLD AT THE INPUTS ON THE ROUTED SLICE
# Registers whose mean of early and late clk arrival lies within this window of the mean are each a possible
# reference of the port budgets. Sign-off and a plain timing session took two of them 0.02 ps apart in that mean
# and 3.1 ps apart in early arrival. The inputs are repaired against the earliest, with the candidates' spread
# and 1 ps more.
set ::env(INPUT_HOLD_WINDOW) 0.5
set ::env(INPUT_HOLD_EXTRA) 1.0
