# Bad flow settings for the frozen outline check: the outline recomputed from a
# larger netlist
export DIE_AREA = 0 0 545.400 90.900
export CORE_AREA = 1.080 1.080 544.320 89.820
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
