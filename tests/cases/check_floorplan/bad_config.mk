# flow settings with signals routed up to M7
export SHARD_UTILIZATION = 63
export SOUTH_STRIP = 20
export MACRO_HALO = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
