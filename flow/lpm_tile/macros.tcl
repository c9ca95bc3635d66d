# Bank macros against the north edge, banks 0 to 3 from west to east

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]

# Bank and way of each macro from its hierarchical name
set slots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {bank\D*([0-3])\D.*way\D*([01])} $name -> bank way]} {
        utl::error FLW 930 "cannot tell bank and way of macro $name"
    }
    if {[dict exists $slots $bank,$way]} {
        utl::error FLW 931 "two macros for bank $bank way $way"
    }
    dict set slots $bank,$way $inst
}
if {[dict size $slots] != 8} {
    utl::error FLW 932 "expected eight bank macros, found [dict size $slots]"
}

set master [[dict get $slots 0,0] getMaster]
set macro_width [expr {double([$master getWidth]) / $units}]
set macro_height [expr {double([$master getHeight]) / $units}]
set halo $::env(MACRO_ROWS_HALO_X)
set site_width 0.054
set row_height 0.270

# Banks abut at their pinless edges. The width left over after the halos at
# both ends widens the four channels equally.
set channel [expr {($core_right - $core_left - 2 * $halo - 8 * $macro_width) / 4}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $::env(TILE_CHANNEL_UM) - 0.5} {
    utl::error FLW 935 [format "bank channels of %.2f um are narrower than planned" $channel]
}
set bank_width [expr {2 * $macro_width + $channel}]
set row_left [expr {$core_left + ($core_right - $core_left - 4 * $bank_width) / 2}]
set row_left [expr {$core_left + round(($row_left - $core_left) / $site_width) * $site_width}]

# Bottom edge on a row boundary, top edge at the core's
set rows [expr {floor(($core_top - $core_bottom - $macro_height) / $row_height)}]
set macro_y [expr {$core_bottom + $rows * $row_height}]

# The macros' pins are all on one edge, west in R0. Way 0 is mirrored (MY)
# and way 1 is not, so that both face the channel between them.
for {set bank 0} {$bank < 4} {incr bank} {
    set bank_left [expr {$row_left + $bank * $bank_width}]
    place_macro -macro_name [[dict get $slots $bank,0] getName] \
        -location [list $bank_left $macro_y] -orientation MY
    place_macro -macro_name [[dict get $slots $bank,1] getName] \
        -location [list [expr {$bank_left + $macro_width + $channel}] $macro_y] -orientation R0
}
utl::info FLW 936 [format "bank channels %.2f um wide" $channel]

# Orientation check: each macro's pins lie on its channel side
dict for {slot inst} $slots {
    lassign [split $slot ,] bank way
    set box [$inst getBBox]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set faces_east [expr {$pin_x > $middle}]
    if {$faces_east != ($way == 0)} {
        utl::error FLW 933 "macro [$inst getName] ([$inst getOrient]) has its pins away from the bank channel"
    }
    $inst setPlacementStatus FIRM
    utl::info FLW 934 [format "bank %d way %d: %s at (%.3f, %.3f) %s" $bank $way [$inst getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [$inst getOrient]]
}
