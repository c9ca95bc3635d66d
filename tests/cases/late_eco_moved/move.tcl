# A copy of the ECO's database with one macro 1 um east, one port's pin
# 0.1 um east and every eighth standard cell one site east, so that 12.5%
# of them leave their place

read_db $::env(LATE_CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dbu}] $y
        $inst setPlacementStatus $status
        break
    }
}

set bpin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shifted [list [expr {[$box xMin] + $dbu / 10}] [$box yMin] [expr {[$box xMax] + $dbu / 10}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$shifted

set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [incr count] % 8} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site}] $y
}
write_db $::env(LATE_CASE_OUT)
