# Global routing capacity
# Metal2 carries the pin escapes, so it keeps the most room for detailed routing
# (0.65 left one overflowed track on it).
# About 1,800 nets cross the middle of the logic band from west to east (2,400 at
# 64 command rows), against 2,560 tracks of Metal3 and Metal5, so those two layers
# are reduced the least.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
