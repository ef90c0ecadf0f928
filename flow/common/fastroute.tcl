# ------------------------------------------------------------------
# fastroute.tcl               Global-route layers and capacity
# ------------------------------------------------------------------
# Metal2 and Metal3 hold back most capacity, since crowding them slowed
# detailed routing far more than a longer global route costs.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
