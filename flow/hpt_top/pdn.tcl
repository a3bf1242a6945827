source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_4_tapcell

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The spine keeps M6 free of straps, which would otherwise reach into the
# slices' reserved bands; M5 drops straight to the M8 mesh through stacked
# vias.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $::env(MESH_PITCH) -offset [expr {$::env(MESH_PITCH) / 2}]
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $::env(MESH_PITCH) -offset [expr {$::env(MESH_PITCH) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack's M6 landing may be at most 0.64 um tall and its V6 cuts 45 nm
# apart, so the arrays keep six rows at a 78 nm pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# Vias between the mesh layers otherwise break the cut spacing rule.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# M7 straps over each slice land on its M6 supply pins and rise to the mesh.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(SLICE_MASTER)
add_pdn_stripe -grid slices -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_SPACING) \
  -pitch $::env(M7_STRAP_PITCH) -offset [expr {$::env(M7_STRAP_PITCH) / 2}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# STAGING RAMS
define_pdn_grid -name staging_rams -voltage_domains CORE -macro -cells $::env(STAGING_MASTER) \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid staging_rams -layers {M4 M5}

pdngen

save_stage 2_5_pdn
