# Global routing layers of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine's buses need Metal2 and Metal4 at nearly full capacity, so the cut on
# the vertical layers stays small. Metal3 carries most of the short wiring in the
# bands and gets the usual margin for pin access.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
