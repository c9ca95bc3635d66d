# Global-route resources, read before global routing
#
# As in the tile, M2 carries the cells' pin access, and the tile's first
# detailed route failed on M2 shorts at the platform's flat 0.25
# (runs/tile_route_attempt.rst). M2 and M3 are reserved more, and the long
# channel nets take M4 to M7.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
