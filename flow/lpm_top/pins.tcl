# Top pins

source flow/lpm_top/geometry.tcl

set block [ord::get_db_block]
set port_names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend port_names [$bterm getName]
}
set port_names [lsort -dictionary $port_names]

proc ports_matching {names pattern} {
    return [lsearch -all -inline -glob $names $pattern]
}

# South edge
# Keys, results, clock, core reset and scan leave the middle of the top
# cell's south edge, between the two pairs of next-hop SRAMs, on every
# fourth M5 track.
set south_order {}
foreach pattern {scan_in* key_* clk rst_n res_* scan_out* scan_en} {
    lappend south_order {*}[ports_matching $port_names $pattern]
}
set south_pitch [expr {4 * 0.048}]
set south_span [expr {[llength $south_order] * $south_pitch}]
lassign $top_cell top_x_low top_y_low top_x_high top_y_high
set x [expr {($top_x_low + $top_x_high - $south_span) / 2.0}]
foreach name $south_order {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

# West edge
# The register port sits at the south end of the west edge, from 1 um above
# the corner upwards, on every second M4 track.
set west_order [ports_matching $port_names reg_*]
set west_pitch [expr {2 * 0.048}]
set y 1.0
foreach name $west_order {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.3 0.024} -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}

set placed [expr {[llength $south_order] + [llength $west_order]}]
if {$placed != [llength $port_names]} {
    error "placed $placed of [llength $port_names] top pins"
}
