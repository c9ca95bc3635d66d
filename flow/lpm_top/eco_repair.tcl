# Repair of the routed top on its extracted parasitics (top-eco stage), by
# the script that both levels share (flow/common/eco_repair.tcl).
#
# As in the tile's stage (flow/lpm_tile/eco_repair.tcl), the repair reads
# the constraints as sign-off's func mode does, with scan_en held low, and
# uses margins that touch only the misses and what lies within 3 ps or 3%
# of a limit. With the placement's 15 ps hold margin the stage would edit
# every port path that the tree stage left between 0 and 15 ps, and each
# edit adds nets to the detailed route of the whole top.
set ::env(SIGNOFF_MODE) func
set ::env(SLEW_MARGIN) 3
set ::env(CAP_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 3
source $::env(COMMON_DIR)/eco_repair.tcl
