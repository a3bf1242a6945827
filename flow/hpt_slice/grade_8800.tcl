# SPEED GRADE 8800
# Hold into the inputs gets a stage of its own, against the guard constraints beside this file.
set ::env(TEST_HOLD_SDC) flow/hpt_slice/grade_8800.hold.sdc
