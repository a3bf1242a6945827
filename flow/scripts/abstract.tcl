source $::env(SCRIPTS_DIR)/common.tcl
load_stage $::env(VIEW_STAGE)

# LAYOUT VIEW
# Every routing layer is taken whole, then the reserved M6 bands are cut
# back open so the top can route the controllers' buses over the slice.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME)_bloated.lef
exec $::env(PYTHON) $::env(FLOW_DIR)/abstract.py $::env(VIEW_DIR)/$::env(DESIGN_NAME)_bloated.lef \
  $::env(RESULTS_DIR)/plan.json $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef >@ stdout 2>@ stderr
