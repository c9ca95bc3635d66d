# Tile clock insertion delay for the top's clock plan

# Run on its own, the script loads the routed tile with its extracted
# parasitics when CLOCK_INSERTION_STAGE is final, and otherwise the tile
# after its clock tree, with the clock wires estimated on M5 as the tree
# builder took them (cts_plan.tcl).
set parasitics "the loaded"
if {[[ord::get_db] getChip] eq "NULL"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    if {[info exists ::env(CLOCK_INSERTION_STAGE)] && $::env(CLOCK_INSERTION_STAGE) eq "final"} {
        load_design 6_final.odb 6_final.sdc
        read_spef $::env(RESULTS_DIR)/6_final.spef
        set parasitics extracted
    } else {
        load_design 4_cts.odb 4_cts.sdc
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics estimated
    }
}
source /opt/signoff/sdc.tcl

# The timing view leaves out the driver of the clock port, so the delay
# counts from the arrival at the port itself.
set_propagated_clock [all_clocks]
set corner WC
lassign [::clock_arrival::measure clk] name pins means
if {![dict exists $means $corner]} {
    error "clock_insertion: no register arrival of clk at $corner"
}
set port_arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin clk] vertices] 0] rise]
set insertion [expr {[sta::time_sta_ui [dict get $means $corner]] - [sta::time_sta_ui [dict get $port_arrival clk $corner]]}]

if {[info exists ::env(CLOCK_INSERTION_FILE)]} {
    set insertion_file $::env(CLOCK_INSERTION_FILE)
} else {
    set insertion_file $::env(RESULTS_DIR)/clock_insertion.txt
}
set stream [open $insertion_file w]
puts $stream [format "insertion_ps %s %.1f" $corner $insertion]
close $stream
puts [format "clock_insertion: %.1f ps from clk to the mean of %d registers at %s, %s parasitics" $insertion [dict size $pins] $corner $parasitics]
