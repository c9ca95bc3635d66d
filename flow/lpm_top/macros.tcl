# Tiles, next-hop SRAMs and the notch

source flow/lpm_top/geometry.tcl

set block [ord::get_db_block]
set tiles {}
set nexthop_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        lpm_tile { lappend tiles [$inst getName] }
        fakeram_256x128 { lappend nexthop_rams [$inst getName] }
    }
}
set tiles [lsort -dictionary $tiles]
set nexthop_rams [lsort -dictionary $nexthop_rams]
if {[llength $tiles] != 4 || [llength $nexthop_rams] != 4} {
    error "expected 4 tiles and 4 next-hop SRAMs, found [llength $tiles] and [llength $nexthop_rams]"
}

# Tiles
# The southwest and north tiles are mirror images of the northwest tile, so
# their pins meet it at the same offsets across the two channels.
# place_macro moves a tile up and east onto the routing tracks, by less than
# a track. So the northwest tile goes first, and its neighbours are set from
# where it landed, the north tile one track short, so that neither channel
# grows past its width.
set track 0.048
foreach name $tiles place $tile_order {
    dict set tile_names $place $name
}
proc place_block {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts [format "%s at (%.3f, %.3f) %s" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
    return $box
}

set northwest [place_block [dict get $tile_names northwest] {*}$northwest_place R0]
set northwest_x [ord::dbu_to_microns [$northwest xMin]]
set northwest_y [ord::dbu_to_microns [$northwest yMin]]
set northwest_east [ord::dbu_to_microns [$northwest xMax]]
place_block [dict get $tile_names southwest] $northwest_x [expr {$northwest_y - $channel - $tile_height}] MX
place_block [dict get $tile_names north] [expr {$northwest_east + $channel - $track}] $northwest_y MY
place_block [dict get $tile_names east] {*}$east_place R180

# Next-hop SRAMs
# Two mirrored pairs stand on the south edge of the top cell, one at each
# end, with their pins facing a common logic channel. The top's pins leave
# the south edge between the pairs.
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_channel 18.0
set pair_width [expr {2 * $ram_width + $ram_channel}]
lassign $top_cell top_x_low top_y_low top_x_high top_y_high
set west_pair [expr {$top_x_low + $edge_keepout}]
set east_pair [expr {$top_x_high - $edge_keepout - $pair_width}]
set ram_x [list \
    $west_pair [expr {$west_pair + $ram_width + $ram_channel}] \
    $east_pair [expr {$east_pair + $ram_width + $ram_channel}]]
set ram_orientation {MY R0 MY R0}
foreach name $nexthop_rams x $ram_x orientation $ram_orientation {
    place_block $name $x $edge_keepout $orientation
}

# Notch
# Nothing of the top may use the notch, on any layer.
set dbu [$block getDbUnitsPerMicron]
lassign $notch notch_x_low notch_y_low notch_x_high notch_y_high
set notch_box [list \
    [expr {round($notch_x_low * $dbu)}] [expr {round($notch_y_low * $dbu)}] \
    [expr {round($notch_x_high * $dbu)}] [expr {round($notch_y_high * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}

# Rows in the notch
# The rows are cut at the notch's west edge, so taps and fill stay out too.
# So is the row below it, whose upper rail the blocked grid cannot reach.
set rows_to_cut {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= [lindex $notch_box 1] && [$box xMax] > [lindex $notch_box 0]} {
        lappend rows_to_cut $row
    }
}
foreach row $rows_to_cut {
    set site [$row getSite]
    set site_step [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orientation [$row getOrient]
    set sites [expr {([lindex $notch_box 0] - $row_x) / $site_step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites $site_step
}
puts "cut [llength $rows_to_cut] rows at the notch"
