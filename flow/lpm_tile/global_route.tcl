# Global-route resources, read before global routing
#
# The first detailed route of the tile ended with 18,373 violations, three in
# four of them shorts and end-of-line spacing on M2 (runs/tile_route_attempt.rst),
# where global routing had used 30.9% of M2 at the platform's flat adjustment
# of 0.25. M2 also carries the cells' pin access, so it is reserved more
# here, and the nets move up to M3 and M4.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
