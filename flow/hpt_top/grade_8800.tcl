# SPEED GRADE 8800
# The die and slice places are the 1.0 GHz grade's, so the spine keeps its width. Synthesized at 909 ps with
# the stray-response logic, its cells fill 50.1% of it with scan flops and growth.
set ::env(SPINE_UTILIZATION) 51
set ::env(TEST_HOLD_SDC) constraints/grade_8800/hpt_top.shift.sdc
