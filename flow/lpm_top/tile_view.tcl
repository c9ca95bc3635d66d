# Run-time abstract of the tile after its clock tree or placement, one corner per run

# The top starts before the tile is routed, so it takes the tile's outline,
# pins and blockages, and timing with estimated wires. Each
# corner is written by an OpenROAD run of its own, since a view written with
# several corners loaded takes the slow corner's clock-to-output.
set corner $::env(TILE_VIEW_CORNER)
set view_dir $::env(TILE_VIEWS)

foreach lib $::env(TILE_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(TILE_VIEW_ODB)
# A tile whose clock tree is built gives the tree's delay in its arcs, with
# the port budgets counted from the tree as sign-off counts them.
if {[info exists ::env(TILE_VIEW_PROPAGATED)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(TILE_VIEW_SDC)
if {[info exists ::env(TILE_VIEW_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
# The tile's tree is estimated on M5, as its builder took it (cts_plan.tcl).
if {[info exists ::env(TILE_VIEW_PROPAGATED)]} {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# The tile's arcs must not include the outside driver of its clock port.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lpm_tile_$corner $view_dir/lpm_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/lpm_tile.lef
    # Obstructed as the routed tile's abstract is, so that the top's
    # floorplan reads the same tile cell from either view
    source flow/lpm_tile/abstract_obstruction.tcl
    tile_full_obstruction $view_dir/lpm_tile.lef {M1 M2 M3 M4 M5 M6}
}
