# Bad flow settings for the floorplan check: signals up to M9
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
