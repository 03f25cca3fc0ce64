# Global routing capacity

# Give the routing stages more of Metal2 to Metal4
# With the derates of the floorplan, the labeler logic at the notch corner
# and the merge channel overflowed Metal2 and Metal4 at global route, while
# the detailed router still had free tracks there. These values hold from
# global routing on and leave placement as it was. On the frozen outline a
# track or two stayed over on Metal2 where the queue macros' pins escape
# north, and on Metal3 along the notch's latitude, with the detailed router
# clean there, so those two layers have a little more. Metal3 has 0.15,
# because a VDD and VSS strap pair on Metal5 can fall in one gcell row, and
# run 28 was left one track short on Metal3 at the north-east corner of the
# queue macro CQ1. The same corner was one track short on Metal2, Metal4 or
# Metal5 in each trial of the SRAM clock hookup that followed release 1.5,
# and by three tracks on Metal3 with the register clock gates of release
# 1.6, with a strap pair on Metal5 across it and the detailed router clean.
# Metal2 has 0.30, Metal3 0.10 and the upper layers, used to 28% at most,
# their full capacity.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.0
