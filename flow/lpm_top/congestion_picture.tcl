# Global-route congestion map of a level: the map's values, and the macro and blockage outlines
#
# Runs in OpenROAD's GUI on the offscreen platform, where the heat map can be
# dumped but save_image writes nothing (GUI-0078), so the picture is drawn
# from the dump by scripts/congestion_map.py.
set odb $::env(CONGESTION_ODB)
set out $::env(CONGESTION_OUT)
if {![file readable $odb]} {
    error "congestion_picture: no database $odb"
}
read_db $odb

# A database from before global routing is routed here, with the stage's
# layer adjustments and CONGESTION_ROUNDS rounds of rip-up and reroute.
if {[info exists ::env(CONGESTION_ROUNDS)]} {
    set ::env(GLOBAL_ROUTE_ARGS) ""
    source $::env(CONGESTION_ADJUSTMENTS)
    global_route -congestion_iterations $::env(CONGESTION_ROUNDS) -allow_congestion -verbose \
        -congestion_report_file $out.congestion.rpt
}
if {![grt::have_routes]} {
    error "congestion_picture: $odb holds no global route"
}

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $out.csv

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $out.outlines w]
set die [$block getDieArea]
puts $stream [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $stream [format "macro %.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $stream [format "blockage %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $stream
exit
