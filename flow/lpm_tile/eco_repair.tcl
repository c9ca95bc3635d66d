# Repair of the routed tile on its extracted parasitics (tile-eco stage), by
# the script that both levels share (flow/common/eco_repair.tcl).
set ::env(ECO_SOURCE) $::env(TILE_ECO_SOURCE)
set ::env(ECO_SDC) $::env(TILE_SDC)
set ::env(ECO_ROUTE_TCL) $::env(TILE_FLOW_DIR)/global_route.tcl
source $::env(COMMON_DIR)/eco_repair.tcl
