# Late kit's ECO edits on the tile (ECO_EDIT_TCL of flow/common/eco_repair.tcl)
#
# Sourced inside the incremental global route, before any repair.

# The tile's own constraints and edits
source $::env(PROJECT_DIR)/flow/lpm_tile/eco_edits.tcl

# Banned cells swapped in place
source [file join [file dirname [info script]] late_swaps.tcl]

# Wire-bound clock leaves split in two
source [file join [file dirname [info script]] late_clock_split.tcl]
