# Repair of the routed tile on its extracted parasitics (tile-eco stage), by
# the script that both levels share (flow/common/eco_repair.tcl).
set ::env(ECO_SOURCE) $::env(TILE_ECO_SOURCE)
set ::env(ECO_SDC) $::env(TILE_SDC)
set ::env(ECO_ROUTE_TCL) $::env(TILE_FLOW_DIR)/global_route.tcl

# The repair reads the constraints as sign-off's func mode does, with
# scan_en held low, and not the flow's branch that leaves it free. The
# flow's branch gave the base variant of the eighth build 57 hold misses at
# BC, down to -4.92 ps, on scan flops' SE pins, which sign-off's shift mode
# meets (signoff_tile_8). The routed base's extraction gives the same
# setup, hold and slew figures as sign-off's parasitics (runs/tile_eco_8.rst).
set ::env(SIGNOFF_MODE) func

# The repair's own margins. The placement's margins (SLEW_MARGIN 30%,
# CAP_MARGIN 10%, HOLD_SLACK_MARGIN 10 ps) would edit every net above 224 ps
# of slew and every endpoint with under 10 ps of hold, and the tile-eco
# route of such a pass did not converge (tile_eco_7: 442 edited cells,
# 3,970 nets routed again, 13,542 violations after the first iteration).
# These margins touch only the misses and what lies within 3 ps or 3% of a
# limit, which the routing of the edited nets can move.
set ::env(SLEW_MARGIN) 3
set ::env(CAP_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 3
# Every net is routed again in detailed route, on the incremental global
# route's guides (ECO_ROUTE_ALL in flow/common/eco_repair.tcl): routing only
# the touched nets stalled at 299 violations (tile_eco_8). The whole tile's
# detailed route takes about 30 minutes on 8 threads (tile_build_8).
set ::env(ECO_ROUTE_ALL) 1
source $::env(COMMON_DIR)/eco_repair.tcl
