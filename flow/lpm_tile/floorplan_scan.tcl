# Scan flops and clock-gate test enables
source $::env(COMMON_DIR)/scan.tcl

scan_swap_flops scan_en
scan_enable_clock_gates scan_en
source $::env(COMMON_DIR)/scan_enable_tree.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
utl::info FLW 923 [format "tile: utilization after the scan swap %.1f%% of %.1f um2" \
    [expr {100.0 * $area / [$core area] * $units * $units}] [expr {double([$core area]) / $units / $units}]]
