# Global routing capacity

# The platform holds back a quarter of every layer for the detailed router.
# With that, the broadcast channel between the lane blocks and the street of
# the bank array overflowed by one track on 14 to 19 gcell edges, all with
# free tracks. M2 keeps the quarter for pin access, M3 holds back 15% and the
# upper layers 5%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05
