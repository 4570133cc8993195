# Settings of a tap partition routed up to M7, for check_floorplan to reject

export FBC_UTILIZATION = 0.52
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
