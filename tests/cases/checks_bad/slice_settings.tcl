set ::env(CORE_UTILIZATION) 53
set ::env(DIE_WIDTH) 63.99
set ::env(DIE_HEIGHT) 89.64
set ::env(LAYOUT_GROWTH) 10
set ::env(MACRO_HALO) 2.0
set ::env(MAX_ROUTING_LAYER) M6
