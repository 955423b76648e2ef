# Settings that break the floorplan targets: utilization and top routing layer
export CORE_UTILIZATION  = 60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
