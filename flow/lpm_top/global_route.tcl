# Top's own layer RC for the global-route estimate and the repairs after it
# (runs/top_rc_correlation.rst)
source flow/lpm_top/layer_rc.tcl

# Global-route resources
# As in the tile, M2 carries the cells' pin access, and the tile's first
# detailed route failed on M2 shorts at the platform's flat 0.25
# (runs/tile_route_attempt.rst). M2 and M3 are reserved more. Above M3 the
# top has little pin access, and at 0.25 there the route kept 30 cells of
# overflow after 20 rounds, most in the strip between the east tile and the
# notch, where that tile's pins face (runs/top_route_1.rst). 0.15 there
# gives the channel nets their tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# A few cells of overflow left after the rounds go to detailed routing,
# which can resolve them, rather than stopping the flow; the congestion map
# of the stage shows them.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# Clock gates released
# The tree stage holds every clock driver, the gates too, but a gate's SE
# pin sits on the scan enable tree, and the repair here stops with RSZ-3006
# when it buffers a scan enable net that reaches a held gate (top_grt_4).
# The gates' own clock nets stay held.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
