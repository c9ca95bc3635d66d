# Tile cell of the routed tile (top eco stage, after the repair pass)
#
# The top's database holds the tile cell as it was read at the floorplan,
# from the view of the tile after its first tree. Sign-off compares each
# macro with the LEF that the top is signed off with, and found the tile's
# obstructions different on ten layers (signoff_top_3). The routed tile's LEF
# is read as a library of its own, and every tile instance takes its cell.
# The repair pass has already routed the top's wires out of the band that
# the new obstructions add (flow/lpm_top/eco_tile_band.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set view_lef $::env(TILE_VIEWS)/lpm_tile.lef
# The library takes its name from the file, and lpm_tile is taken
set routed_lef $::env(RESULTS_DIR)/lpm_tile_routed.lef
file copy -force $view_lef $routed_lef
read_lef -library $routed_lef
set library [$db findLib lpm_tile_routed]
if {$library eq "NULL"} {
    error "eco master: $routed_lef gave no library lpm_tile_routed"
}
set routed [$library findMaster lpm_tile]
if {$routed eq "NULL"} {
    error "eco master: no lpm_tile cell in $routed_lef"
}

set earlier [[$db findLib lpm_tile] findMaster lpm_tile]
if {$earlier eq "NULL"} {
    error "eco master: no earlier lpm_tile cell in the database"
}
set swapped 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $earlier} {
        continue
    }
    if {![$inst swapMaster $routed]} {
        error "eco master: [$inst getName] did not take the routed tile's cell"
    }
    incr swapped
}
if {$swapped != 4} {
    error "eco master: $swapped tile instances took the routed tile's cell, against 4"
}
puts "eco master: $swapped tile instances on the cell of $view_lef"

# The earlier cell and its library go, so that the tile's name finds one
# cell only: sign-off looks the cell up by name, and with both kept it still
# read the earlier obstructions.
set earlier_library [$earlier getLib]
odb::dbMaster_destroy $earlier
odb::dbLib_destroy $earlier_library

# The obstructions that the repair pass added over the band lie inside the
# routed cell's own, and go. Those of the outline's notch lie outside every
# tile and stay.
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lpm_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach tile $tile_boxes {
        lassign $tile x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            odb::dbObstruction_destroy $obstruction
            incr removed
            break
        }
    }
}
if {$removed != 24} {
    error "eco master: $removed band obstructions removed, against 24 (6 layers in 4 tiles)"
}
puts "eco master: $removed band obstructions removed, [llength [$block getObstructions]] left"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
