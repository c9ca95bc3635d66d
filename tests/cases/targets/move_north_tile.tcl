# The north tile 6 um east of its place, so the north channel is about 18 um

read_db $::env(TARGETS_CASE_IN)
set block [ord::get_db_block]
set tile [$block findInst u_tile_2]
set status [$tile getPlacementStatus]
$tile setPlacementStatus PLACED
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
$tile setPlacementStatus $status
write_db $::env(TARGETS_CASE_OUT)
