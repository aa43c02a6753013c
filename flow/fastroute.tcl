# Global routing resources
# Metal2 and Metal3 keep 70% of their tracks and the upper layers 85%. With 35% and 50% on the lower
# two, a first placement overflowed along the lane fences and in the bank channels by some 18,000
# gcell tracks, and by 7,000 with these.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
