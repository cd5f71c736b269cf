# A flow setting that breaks the floorplan targets, for the floorplan check's own test.
export FLOORPLAN_UTILIZATION  = 0.70
export FLOORPLAN_ASPECT       = 1.25
export FLOORPLAN_EDGE_KEEPOUT = 10.0
export MAX_ROUTING_LAYER      = M9
