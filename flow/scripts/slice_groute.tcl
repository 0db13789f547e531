# Global routing capacity
# Metal2 carries the pin escapes, so it keeps the most room for detailed routing.
# Every east-west net of the logic band crosses the middle of the slice on Metal3
# or Metal5, about 2,400 of them against 2,560 tracks, so those two layers are
# reduced the least.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
