# Tile obstruction band (top eco stage, sourced by flow/common/eco_repair.tcl)
#
# The top was routed on a view of the tile taken after its clock tree, whose
# obstruction stops 0.58 um short of the routed tile's under the tile's north
# edge. Top wires routed in that band touch the tile's own metal: sign-off's
# trace of the GDS joined net1015, net1306, net1308 and reg_rdata[0] through
# u_tile_1 (runs/top_route_2.rst). Each tile instance gets a routing
# obstruction over the band, on the layers where the routed view is wider,
# and every top net with wire in it is routed again.

set band_lef $::env(TILE_VIEWS)/lpm_tile.lef
set band_layers {M1 M2 M3 M4 M5 M6}

# Obstruction of the routed view, one rectangle a layer
proc band_view_obstructions {path} {
    set text [read [set channel [open $path]]]
    close $channel
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
        error "eco band: no OBS section in $path"
    }
    set boxes {}
    set layer ""
    foreach line [split $body \n] {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            continue
        }
        if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {[dict exists $boxes $layer]} {
                error "eco band: more than one obstruction on $layer in $path"
            }
            dict set boxes $layer [list $x0 $y0 $x1 $y1]
        }
    }
    return $boxes
}

set view_boxes [band_view_obstructions $band_lef]
set master [[ord::get_db] findMaster lpm_tile]
if {$master eq "NULL"} {
    error "eco band: no lpm_tile master in the database"
}
set master_boxes {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[dict exists $master_boxes $layer]} {
        error "eco band: more than one obstruction on $layer in the database's lpm_tile"
    }
    dict set master_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Band in the tile's own coordinates, in database units. Both views have one
# rectangle a layer from the tile's south edge, and only the north edge
# differs.
set tech [[ord::get_db] getTech]
set band_boxes {}
foreach layer $band_layers {
    if {![dict exists $view_boxes $layer] || ![dict exists $master_boxes $layer]} {
        error "eco band: $layer obstruction missing from the routed view or the database"
    }
    lassign [dict get $view_boxes $layer] vx0 vy0 vx1 vy1
    lassign [dict get $master_boxes $layer] mx0 my0 mx1 my1
    set vx0 [expr {round($vx0 * $dbu)}]
    set vy0 [expr {round($vy0 * $dbu)}]
    set vx1 [expr {round($vx1 * $dbu)}]
    set vy1 [expr {round($vy1 * $dbu)}]
    if {$vx0 != $mx0 || $vx1 != $mx1 || $vy0 != $my0} {
        error "eco band: $layer obstructions differ other than at the north edge (view $vx0 $vy0 $vx1 $vy1, database $mx0 $my0 $mx1 $my1)"
    }
    if {$vy1 > $my1} {
        dict set band_boxes $layer [list $vx0 $my1 $vx1 $vy1]
    }
}
puts "eco band: [dict size $band_boxes] layers, band [dict values $band_boxes] in the tile"

# Obstructions in the top, through each instance's orientation
set tile_width [$master getWidth]
set tile_height [$master getHeight]
proc band_place {x y orient width height} {
    switch $orient {
        R0 { return [list $x $y] }
        MX { return [list $x [expr {$height - $y}]] }
        MY { return [list [expr {$width - $x}] $y] }
        R180 { return [list [expr {$width - $x}] [expr {$height - $y}]] }
        default { error "eco band: tile orientation $orient not handled" }
    }
}
set band_rects {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lpm_tile"} {
        continue
    }
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    dict for {layer box} $band_boxes {
        lassign $box bx0 by0 bx1 by1
        lassign [band_place $bx0 $by0 $orient $tile_width $tile_height] ax ay
        lassign [band_place $bx1 $by1 $orient $tile_width $tile_height] cx cy
        set x0 [expr {[$origin xMin] + min($ax, $cx)}]
        set y0 [expr {[$origin yMin] + min($ay, $cy)}]
        set x1 [expr {[$origin xMin] + max($ax, $cx)}]
        set y1 [expr {[$origin yMin] + max($ay, $cy)}]
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        dict lappend band_rects $layer [list $x0 $y0 $x1 $y1]
        puts "eco band: [$inst getName] $orient $layer $x0 $y0 $x1 $y1"
    }
}

# Top nets with wire in the band: each segment between two points of a
# path, widened by half its layer's width
proc band_hits {net band_rects} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == 12} {
            break
        }
        if {$op == 0 || $op == 1} {
            set last {}
            continue
        }
        if {$op != 4 && $op != 5} {
            continue
        }
        set layer [$decoder getLayer]
        set name [$layer getName]
        if {![dict exists $band_rects $name]} {
            set last [lrange [$decoder getPoint] 0 1]
            continue
        }
        set point [lrange [$decoder getPoint] 0 1]
        if {$last eq ""} {
            set last $point
        }
        set half [expr {[$layer getWidth] / 2}]
        set x0 [expr {min([lindex $last 0], [lindex $point 0]) - $half}]
        set y0 [expr {min([lindex $last 1], [lindex $point 1]) - $half}]
        set x1 [expr {max([lindex $last 0], [lindex $point 0]) + $half}]
        set y1 [expr {max([lindex $last 1], [lindex $point 1]) + $half}]
        foreach rect [dict get $band_rects $name] {
            lassign $rect rx0 ry0 rx1 ry1
            if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
                return 1
            }
        }
        set last $point
    }
    return 0
}

set eco_extra_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[band_hits $net $band_rects]} {
        lappend eco_extra_nets $net
    }
}
puts "eco band: [llength $eco_extra_nets] nets with wire in the band: [lmap net $eco_extra_nets {$net getName}]"
