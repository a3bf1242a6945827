# DERIVATIVE S256
# Two fakeram7_256x256 stand in a column in the middle of the spine. With halos the column is 172 um tall in a
# 184 um core, so the spine can't be sized by a utilization that counts the RAMs: at the 1.0 GHz top's 50% it
# would take a 94 um spine and a die over the 40,800 um2 allowed. The spine is instead as wide as its cells
# need at about the density that the 1.0 GHz spine gives them beside its RAMs (3,028 um2 with scan flops and
# growth in the 9,218 um2 beside the RAMs, 32.9%), and the die follows from it. At 33% the spine is 80.784 um
# wide. The width moves in steps of 0.432 um, and a spine one step wider left 576 cut markers on V7 under the
# supply straps after the route.
set ::env(STAGING_MASTER) fakeram7_256x256
set ::env(STAGING_COLUMN) middle
set ::env(SPINE_CELL_DENSITY) 33
set ::env(STAGING_WEST_SHARE) 50
set ::env(LEAF_CLOCK_PINS) {fakeram7_256x256 {clk}}
set ::env(TEST_HOLD_SDC) constraints/s256/hpt_top.shift.sdc
