# Seeded registers released for legalization
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "global_place_post: $released seeded registers released"

source flow/lpm_top/port_buffers.tcl
source flow/lpm_top/scan_stitch.tcl
