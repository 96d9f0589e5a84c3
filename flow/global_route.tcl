# LAYER ADJUSTMENT
# The platform's 0.25 left about 2,900 tracks of overflow, most on M6, where
# the rxd_ wires cross the block, and one M2 edge stayed over at the rxd_out
# pins, although every edge had free tracks and the detailed router finished
# clean. 0.05, and none on M2 and M6, gives no overflow.
set_global_routing_layer_adjustment M2-M7 0.05
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M6 0.0

# HOLD
# Hold repair here could only use buffers, and is left to the repairs after
# the tree and after routing.
set ::env(HOLD_SLACK_MARGIN) -1000
