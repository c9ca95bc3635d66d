# Tile clock insertion delay for the top's clock plan

# Run on its own, the script loads the tile after its clock tree.
if {[[ord::get_db] getChip] eq "NULL"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 4_cts.odb 4_cts.sdc
}
source /opt/signoff/sdc.tcl

# The timing view leaves out the driver of the clock port, so the delay
# counts from the arrival at the port itself.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner WC
lassign [::clock_arrival::measure clk] name pins means
if {![dict exists $means $corner]} {
    error "clock_insertion: no register arrival of clk at $corner"
}
set port_arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin clk] vertices] 0] rise]
set insertion [expr {[sta::time_sta_ui [dict get $means $corner]] - [sta::time_sta_ui [dict get $port_arrival clk $corner]]}]

set stream [open $::env(RESULTS_DIR)/clock_insertion.txt w]
puts $stream [format "insertion_ps %s %.1f" $corner $insertion]
close $stream
puts [format "clock_insertion: %.1f ps from clk to the mean of %d registers at %s" $insertion [dict size $pins] $corner]
