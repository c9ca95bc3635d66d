# Clock-net slew at WC: the tree stage's placement estimate against extraction
#
# Run through the flow's `run` target on a routed variant. The tree stage
# sizes clock drivers on placement estimates with the clock wires on M5
# (flow/lpm_tile/cts_timing.tcl), so this reads how far those estimates sit
# from the routed extraction, net by net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source /opt/signoff/sdc.tcl
source $::env(COMMON_DIR)/clock_resize.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
        lappend clock_nets $net
    }
}
if {![llength $clock_nets]} {
    error "clock_slew_correlation: no driven clock net"
}

# Placement estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimated {}
foreach net $clock_nets {
    dict set estimated [$net getName] [clock_resize_load_slew $net]
}

# Extraction
set spef $::env(RESULTS_DIR)/$::env(CORRELATION_SPEF)
if {![file readable $spef]} {
    error "clock_slew_correlation: no parasitics in $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set report [open $::env(REPORTS_DIR)/clock_slew_correlation.txt w]
puts $report "net  estimated_ps  extracted_ps  difference_ps"
set differences {}
foreach net $clock_nets {
    set name [$net getName]
    set extracted [clock_resize_load_slew $net]
    set difference [expr {$extracted - [dict get $estimated $name]}]
    lappend differences $difference
    puts $report [format "%s %.1f %.1f %+.1f" $name [dict get $estimated $name] $extracted $difference]
}
close $report
set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
puts [format "correlation: %d clock nets, extracted minus estimated: mean %+.1f ps, highest %+.1f ps, lowest %+.1f ps" \
    [llength $differences] $mean [tcl::mathfunc::max {*}$differences] [tcl::mathfunc::min {*}$differences]]
