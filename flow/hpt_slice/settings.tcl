# FLOORPLAN
set ::env(DIE_WIDTH) 63.99
set ::env(DIE_HEIGHT) 89.64
set ::env(CORE_UTILIZATION) 53
set ::env(UTILIZATION_TOLERANCE) 1.0
set ::env(LAYOUT_GROWTH) 10
set ::env(CORE_MARGIN) 0.54
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(WAY_RAM_MASTER) fakeregfile_128x64
set ::env(MACRO_HALO) 2.0
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M6

# RESERVED M6 BANDS
set ::env(M6_RESERVED_SHARE) [expr {1.0 / 3}]
set ::env(M6_BAND_MAX) 10.0
set ::env(STRAP_REACH) 10.0

# PINS
set ::env(PIN_SIZE) {0.240 0.024}
set ::env(PIN_EDGE_CLEARANCE) 1.0
set ::env(PIN_GROUP_GAP_TRACKS) 4
set ::env(PIN_MAX_STEP_TRACKS) 3
set ::env(PIN_ORDER) {
  snoop_valid snoop_addr.*
  ctl_.* sts_.*
  clk rst_n
  link_credit link_valid link_data.*
  bist_.*
  scan_en scan_in.* scan_out.*
}

# TAPS AND GRID
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25
set ::env(M5_STRAP_WIDTH) 0.12
set ::env(M5_STRAP_SPACING) 0.072
set ::env(M5_STRAP_PITCH) 2.7
set ::env(M5_STRAP_OFFSET) 0.3
set ::env(RAM_M5_STRAP_WIDTH) 0.504
set ::env(RAM_M5_STRAP_SPACING) 0.496
set ::env(RAM_M5_STRAP_PITCH) 2.0
set ::env(RAM_M5_STRAP_OFFSET) 0.4
set ::env(M6_STRAP_WIDTH) 0.576
set ::env(M6_STRAP_SPACING) 0.384

# SCAN
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_MAIN_CLOCK) clk
set ::env(SCAN_CHAINS) {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}
set ::env(SCAN_MAX_LENGTH) 1100
set ::env(SCAN_EXCLUDE) {}
set ::env(SCAN_NOT_LAST) {*first_stage*}
set ::env(SCAN_STRIP) 4.32
set ::env(SCAN_LOCKUP_CELL) DLLx1_ASAP7_75t_R

# PLACEMENT
set ::env(PLACE_DENSITY) 0.62
set ::env(DONT_BUFFER_PORTS) 0
set ::env(PORT_BUFFER) BUFx4_ASAP7_75t_R
set ::env(PLACE_REPAIR_TIMING) 1
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_MARGIN) 0
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK TREE
set ::env(CLOCK_PORT) clk
set ::env(LEAF_CLOCK_PINS) {fakeregfile_128x64 {rclk wclk}}
set ::env(CTS_WIRE_LAYER) M5
set ::env(CTS_BUF_LIST) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::env(CTS_ROOT_BUF) BUFx12f_ASAP7_75t_L
set ::env(CTS_RAM_LEAF_BUF) BUFx12f_ASAP7_75t_L
set ::env(CTS_CLUSTER_SIZE) 20
set ::env(CTS_CLUSTER_DIAMETER) 30
set ::env(HOLD_MARGIN) 10

# ROUTING
set ::env(ROUTING_ADJUSTMENT) 0.25
# Each flavour's rows of implant need their own fillers.
set ::env(FILL_CELLS) {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend ::env(FILL_CELLS) ${cell}_ASAP7_75t_$flavour
  }
}
