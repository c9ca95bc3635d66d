# The tile's own constraints and edits in its repair stage (ECO_EDIT_TCL),
# sourced by flow/common/eco_repair.tcl inside the incremental global route,
# before any repair. Uses block, clock_resize and eco_extra_nets from there.

# scan_en's hold is timed by the flow branch of constraints/lpm_tile_func.sdc,
# which the repair reads, as in every stage since the tree.

# Registers on the tree's trunk (flow/lpm_tile/clock_rehang.tcl), for a
# database whose tree stage left any there. Their old and new nets are
# routed again.
source [file join [file dirname [info script]] clock_rehang.tcl]
if {$clock_resize} {
    lappend eco_extra_nets {*}[tile_rehang_trunk_registers $block]
}
