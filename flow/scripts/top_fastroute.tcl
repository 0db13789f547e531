# Global routing layers of the top

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine's buses need Metal2 and Metal4 at nearly full capacity, so the cut on
# the vertical layers stays small. Under each TopMetal1 strap in the spine the via
# stacks leave about 17 Metal2 tracks a gcell, and at 0.15 the lanes climbing past
# the merge overflowed them by a track. Metal3 carries most of the short wiring in the
# bands, and at 0.3 and 0.2 the band overflowed beside the foot and under the
# south-west slice's corner, where the channels' wires turn in.
set_global_routing_layer_adjustment Metal2 0.10
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
