# ----------------------------------------------------------------------------
# fastroute.tcl
# Routing layers and reserves of global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer reserves
# Over the store columns M6 is the only layer that runs east to west, and the
# row unit's read data crosses the inner west column there. A 25% reserve
# stands for pin access and via landings, which M5 to M7 do not have over a
# macro, so they keep 10%. Set at the floorplan, the reserves serve the
# placer's congestion estimate and the router alike.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
