# Scan chains stitched by location after global placement
source $::env(COMMON_DIR)/scan.tcl

set chains $::env(TILE_SCAN_CHAINS)
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend in_ports "scan_in\[$chain\]"
    lappend out_ports "scan_out\[$chain\]"
}

# Columns of 12 um, about a quarter of a bank, keep neighbouring flops together
scan_stitch $in_ports $out_ports 12.0 BUFx2_ASAP7_75t_L
