# Setup repair on placed wires
# Synthesis leaves long buffer chains on the arbiter's rotation register and
# on the scan enable, and the clock tree step repairs only after the tree.
source flow/common/flop_vt.tcl
source flow/lpm_top/layer_rc.tcl
estimate_parasitics -placement
repair_timing -setup -verbose
restore_flop_vt

# Putting the flops back to LVT cost 2.2 ns of TNS after the first pass on
# the seeded placement, and a second pass without Vt swaps, which swap flops
# to SLVT despite the dont-use list, recovers it.
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -verbose
detailed_placement
check_placement

# Supplies of the cells that placement added
global_connect

# Placed timing and cell mix
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_top_placed_timing.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene WC] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene WC] max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene BC] min]]

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set stream [open $report w]
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps at WC; hold WNS %.1f ps at BC" $setup_wns $setup_tns $hold_wns]
puts $stream [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $stream
report_checks -path_delay max -scenes WC -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes BC -group_path_count 3 -digits 1 >> $report
utl::info FLW 970 [format "placed: setup WNS %.1f ps, TNS %.1f ps at WC, hold WNS %.1f ps at BC; %d cells, %.1f%% SLVT" \
    $setup_wns $setup_tns $hold_wns $cells [expr {100.0 * $slvt / $cells}]]
