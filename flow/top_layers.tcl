# Global routing layer adjustments of the top

# Keep less of the horizontal layers and none of M6 for the detailed router
# Over an upright store M6 is the only east-west layer, and the cuts through the stores bind. Long
# straight wires are most of M6 there, so the detailed router needs little room on it.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M6 0.0
