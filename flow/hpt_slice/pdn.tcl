source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_4_tapcell
source $::env(RESULTS_DIR)/plan.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps stand in pairs between the reserved bands. Their pitch is the
# band period, and the pair is centred on the gap between two bands (the
# offset places the first strap's centre line).
set core_y [lindex $plan_core 1]
set m6_width $::env(M6_STRAP_WIDTH)
set m6_spacing $::env(M6_STRAP_SPACING)
set m6_offset [expr {[lindex $plan_strap_centres 0] - $core_y - ($m6_spacing + $m6_width) / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $plan_strap_period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# WAY RAMS
# A RAM draws its current along its height and only M5 carries it up to the
# M6 pairs, so each RAM gets its own wide M5 straps in place of the core's.
define_pdn_grid -name way_rams -voltage_domains CORE -macro -cells $::env(WAY_RAM_MASTER) \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid way_rams -layer M5 -width $::env(RAM_M5_STRAP_WIDTH) -spacing $::env(RAM_M5_STRAP_SPACING) \
  -pitch $::env(RAM_M5_STRAP_PITCH) -offset $::env(RAM_M5_STRAP_OFFSET)
add_pdn_connect -grid way_rams -layers {M4 M5}
add_pdn_connect -grid way_rams -layers {M5 M6}

pdngen

save_stage 2_5_pdn
