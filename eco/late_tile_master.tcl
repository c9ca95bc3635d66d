# Tile cell of the late tile (late top ECO, after the repair pass)
#
# The frozen top holds the frozen tile's cell, and sign-off compares each
# macro with the LEF that the top is signed off with. The late tile's LEF is
# read as a library of its own. Where its cell differs from the one in the
# database, every tile instance takes it and the earlier cell goes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set db [ord::get_db]
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "lpm_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 4} {
    error "late tile master: [llength $tiles] instances of lpm_tile, against 4"
}
set frozen [[lindex $tiles 0] getMaster]
foreach inst $tiles {
    if {[$inst getMaster] ne $frozen} {
        error "late tile master: the tile instances have more than one cell"
    }
}

# The library takes its name from the file, and lpm_tile is taken
set late_lef $::env(RESULTS_DIR)/lpm_tile_late.lef
file copy -force $::env(TILE_VIEWS)/lpm_tile.lef $late_lef
read_lef -library $late_lef
set late_library [$db findLib lpm_tile_late]
if {$late_library eq "NULL"} {
    error "late tile master: $late_lef gave no library lpm_tile_late"
}
set late [$late_library findMaster lpm_tile]
if {$late eq "NULL"} {
    error "late tile master: no lpm_tile cell in $late_lef"
}

# Geometry of a cell: outline, pins and obstructions, each shape as its
# layer and box in the cell's own coordinates
proc box_shape {box} {
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc routing_layer {box} {
    set layer [$box getTechLayer]
    return [expr {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}}]
}
proc cell_geometry {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [box_shape $box]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    set routing {}
    set other {}
    foreach box [$master getObstructions] {
        if {[routing_layer $box]} {
            lappend routing [box_shape $box]
        } else {
            lappend other [box_shape $box]
        }
    }
    return [dict create outline [list [$master getWidth] [$master getHeight]] \
        pins [lsort -index 0 $pins] routing [lsort $routing] other [lsort $other]]
}
set before [cell_geometry $frozen]
set after [cell_geometry $late]
if {$before eq $after} {
    puts "late tile master: the late tile's cell equals the frozen one, so the tiles keep it"
    exit
}

# The top is routed to the frozen cell's pins and around its obstructions,
# so a cell swapped after that route must keep both. Both views come from
# flow/lpm_tile/abstract.tcl, which obstructs the whole tile less its pins
# on the routing layers, so with the same outline and pins only the other
# layers can differ.
foreach part {outline pins routing} {
    if {[dict get $before $part] ne [dict get $after $part]} {
        error "late tile master: the late tile's cell and the frozen one differ in $part, which the top is routed to"
    }
}
foreach inst $tiles {
    if {![$inst swapMaster $late]} {
        error "late tile master: [$inst getName] did not take the late tile's cell"
    }
}
puts "late tile master: [llength $tiles] tile instances on the cell of $::env(TILE_VIEWS)/lpm_tile.lef"

# The earlier cell goes, and its library with it when nothing else is in it,
# so that the tile's name finds one cell only.
set frozen_library [$frozen getLib]
odb::dbMaster_destroy $frozen
if {![llength [$frozen_library getMasters]]} {
    odb::dbLib_destroy $frozen_library
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
