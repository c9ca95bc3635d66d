# Search registers held in the middle of the top cell
#
# Placement follows wire length alone, so the arbiter, lane and response
# registers followed their many nets to the tile pins, and the search's
# worst paths crossed the top cell up to three times
# (runs/top_rc_correlation.rst). We hold these registers on a grid in the
# middle during global placement, so that their logic gathers round them.
# flow/lpm_top/global_place_post.tcl releases them for legalization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign {295.0 100.0 340.0 140.0} seed_x_low seed_y_low seed_x_high seed_y_high

# Groups from west to east
# Lanes 0 and 1 serve the west tiles, lanes 2 and 3 the north and east ones.
set seed_groups {
    u_search.lane[0].u_lane.
    u_search.lane[1].u_lane.
    u_search.u_arbiter.
    u_search.resp_valid_q
    u_search.resp_hit_q
    u_search.resp_ctx_q
    u_search.lane[2].u_lane.
    u_search.lane[3].u_lane.
}
set seeded {}
foreach prefix $seed_groups {
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend members [list $name $inst]
        }
    }
    if {![llength $members]} {
        utl::error FLW 971 "place_seed: no register starts with $prefix"
    }
    puts "place_seed: [llength $members] registers under $prefix"
    foreach member [lsort -dictionary -index 0 $members] {
        lappend seeded [lindex $member 1]
    }
}

# Grid
# One register every fourth row, in columns filled from west to east, so
# that each group takes a strip of the block.
set row_height 0.27
set site_width 0.054
set rows_used [expr {int(($seed_y_high - $seed_y_low) / (4 * $row_height))}]
set columns [expr {int(ceil(double([llength $seeded]) / $rows_used))}]
set pitch [expr {$site_width * floor(($seed_x_high - $seed_x_low) / $columns / $site_width)}]
set widest 0
foreach inst $seeded {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
}
if {$pitch * $dbu < $widest} {
    utl::error FLW 972 "place_seed: [llength $seeded] registers do not fit in the block at a pitch of $pitch um"
}

# Rows under the block, by their origin
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [$row getOrient]
}
set site_step [expr {round($site_width * $dbu)}]
set row_origins [lsort -integer [dict keys $rows]]
set first_row [lsearch -bisect -integer $row_origins [expr {round($seed_y_low * $dbu)}]]
incr first_row

set index 0
foreach inst $seeded {
    set column [expr {$index / $rows_used}]
    set row_y [lindex $row_origins [expr {$first_row + 4 * ($index % $rows_used)}]]
    set x [expr {$row_x + $site_step * round((($seed_x_low + $column * $pitch) * $dbu - $row_x) / $site_step)}]
    $inst setOrient [dict get $rows $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "place_seed: %d registers held in %d columns of %d at a pitch of %.3f um" \
    [llength $seeded] $columns $rows_used $pitch]
