# Global routing capacity

# Give the routing stages more of Metal2 to Metal4
# With the derates of the floorplan, the labeler logic at the notch corner
# and the merge channel overflowed Metal2 and Metal4 at global route, while
# the detailed router still had free tracks there. These values hold from
# global routing on and leave placement as it was.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05
