# Port budgets count from the built tree, so the constraints are read again
# before timing repair, which the clock tree step leaves to this hook.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Tile clock arrivals
# The tree is to reach the tile clock pins early by the tile's insertion
# delay. This pass only records where the tree puts them, as the mean of
# early and late arrival at each corner, once timing is brought up to date
# with the constraints just read.
sta::worst_slack_cmd max
set report [open $::env(REPORTS_DIR)/4_tile_clock_arrivals.rpt w]
foreach inst [get_cells -filter "ref_name == lpm_tile" *] {
    set pin [get_pins [get_full_name $inst]/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        dict for {corner seconds} $corners {
            puts $report [format "%s %s %s %.1f ps" [get_full_name $pin] $clock $corner [sta::time_sta_ui $seconds]]
        }
    }
}
close $report

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
