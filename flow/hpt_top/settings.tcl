# FLOORPLAN
set ::env(DIE_WIDTH) 198.45
set ::env(DIE_HEIGHT) 185.22
set ::env(CORE_MARGIN) 0.54
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(SLICE_MASTER) hpt_slice
set ::env(STAGING_MASTER) fakeram7_64x256
set ::env(SLICE_ORIENTS) {R0 MY}
set ::env(SLICE_CHANNEL) 5.0
set ::env(SLICE_SPINE_GAP) 1.0
set ::env(SPINE_WIDTH) 60.0
set ::env(SPINE_UTILIZATION) 50
set ::env(LAYOUT_GROWTH) 10
set ::env(MACRO_HALO) 2.0
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7

# PINS
set ::env(NORTH_PINS) {snoop\d_.*}
set ::env(PIN_HOR_LAYERS) M4
set ::env(PIN_VER_LAYERS) {M5 M7}

# TAPS AND GRID
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25
set ::env(M5_STRAP_WIDTH) 0.12
set ::env(M5_STRAP_SPACING) 0.072
set ::env(M5_STRAP_PITCH) 2.7
set ::env(M5_STRAP_OFFSET) 0.3
set ::env(M7_STRAP_WIDTH) 0.544
set ::env(M7_STRAP_SPACING) 0.544
set ::env(M7_STRAP_PITCH) 2.7
set ::env(MESH_WIDTH) 1.6
set ::env(MESH_SPACING) 1.0
set ::env(MESH_PITCH) 5.4

# SCAN
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_MAIN_CLOCK) clk
set ::env(SCAN_CHAINS) {
  {scan_in[16] scan_out[16] clk}
  {scan_in[17] scan_out[17] clk}
  {scan_in[18] scan_out[18] clk}
  {scan_in[19] scan_out[19] {ring_clk clk}}
}
set ::env(SCAN_MAX_LENGTH) 1100
set ::env(SCAN_EXCLUDE) {}
set ::env(SCAN_NOT_LAST) {*first_stage*}
set ::env(SCAN_STRIP) 4.32
set ::env(SCAN_LOCKUP_CELL) DLLx1_ASAP7_75t_R

# PLACEMENT
set ::env(PLACE_DENSITY) 0.55
set ::env(DONT_BUFFER_PORTS) 0
set ::env(PORT_BUFFER) BUFx4_ASAP7_75t_R
set ::env(PLACE_REPAIR_TIMING) 1
set ::env(TNS_END_PERCENT) 100
# Timed flat, the mean clock arrival that port budgets count from takes in
# the slices' registers, which are clocked earlier than the spine's, so a
# slice's path to a top output read 74 ps worse flat than at this level.
# Setup is repaired here to 100 ps.
set ::env(SETUP_MARGIN) 100
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK TREE
# The slices are sinks whose views give their insertion delay, which the
# tree balances against; the staging RAMs join register leaves.
set ::env(CLOCK_PORT) clk
set ::env(LEAF_CLOCK_PINS) {fakeram7_64x256 {clk}}
set ::env(CTS_WIRE_LAYER) M5
set ::env(CTS_BUF_LIST) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::env(CTS_ROOT_BUF) BUFx12f_ASAP7_75t_L
set ::env(CTS_RAM_LEAF_BUF) BUFx12f_ASAP7_75t_L
set ::env(CTS_CLUSTER_SIZE) 20
set ::env(CTS_CLUSTER_DIAMETER) 30
set ::env(HOLD_MARGIN) 10
# Shift times the ring_clk to clk paths as synchronous, and the reset
# synchronizers' removal too, so hold is repaired under its SDC as well.
set ::env(TEST_HOLD_SDC) constraints/hpt_top.shift.sdc

# ROUTING
set ::env(ROUTING_ADJUSTMENT) 0.25
# Each flavour's rows of implant need their own fillers.
set ::env(FILL_CELLS) {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend ::env(FILL_CELLS) ${cell}_ASAP7_75t_$flavour
  }
}
