set ::env(CORE_UTILIZATION) 70
set ::env(DIE_WIDTH) 70.0
set ::env(DIE_HEIGHT) 70.0
set ::env(MACRO_HALO) 2.0
set ::env(MAX_ROUTING_LAYER) M7
