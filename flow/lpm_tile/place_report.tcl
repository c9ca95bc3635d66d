# Supply pins of the cells added since the grid
global_connect

# Placed timing at the slow corner, and the cell mix
set report $::env(REPORTS_DIR)/3_tile_placed_timing.rpt

estimate_parasitics -placement
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

set cells 0
set slvt 0
set flops 0
set slvt_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILL* $master]} {
        continue
    }
    incr cells
    set is_flop [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
    incr flops $is_flop
    if {[string match *_SL $master]} {
        incr slvt
        incr slvt_flops $is_flop
    }
}

set stream [open $report w]
puts $stream [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (before hold repair)" $setup_wns $setup_tns $hold_wns]
puts $stream [format "cells %d, sequential %d, SLVT %d (%.1f%%), SLVT sequential %d" \
    $cells $flops $slvt [expr {100.0 * $slvt / $cells}] $slvt_flops]
close $stream

report_checks -path_delay max -scenes WC -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes BC -group_path_count 3 -digits 1 >> $report
utl::info FLW 950 [format "placed: setup WNS %.1f ps, TNS %.1f ps; %d cells, %.1f%% SLVT" \
    $setup_wns $setup_tns $cells [expr {100.0 * $slvt / $cells}]]
