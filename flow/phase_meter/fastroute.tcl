# ------------------------------------------------------------------
# fastroute.tcl               Top global-route layers and capacity
# ------------------------------------------------------------------
# The top holds back less of Metal2 and Metal3 than the partition.
# Its logic is sparse, but with the partition's adjustments the banks'
# Metal2 pin rows and the edges of the reference fence each ended
# global routing a track or two over capacity. The top's detailed
# routing takes under a minute, so the time those adjustments save
# does not count here.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
