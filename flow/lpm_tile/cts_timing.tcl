# Port budgets count from the built tree, so the constraints are read again
# before timing repair, which the clock tree step leaves to this hook.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
