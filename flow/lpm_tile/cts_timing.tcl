# SRAM clock pins on register leaves
# cts_plan.tcl took the SRAMs' clock pins off the clk net before the tree.
# Each SRAM now gets a tap buffer beside the driver of the register leaf
# nearest to it, on that driver's input net, and a leaf buffer beside its
# clock pin behind the tap. A leaf hung straight on the feed net stretched
# that net 90 um north to the macros, and its register leaves then read up to
# 185 ps of wire at global route (runs/tile_build_3.rst).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
proc tile_clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
set leaves {}
set tree_nets [list $clock_net]
while {[llength $tree_nets]} {
    set net [lindex $tree_nets end]
    set tree_nets [lrange $tree_nets 0 end-1]
    foreach iterm [tile_clock_sinks $net] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell]} {
            # The builder's dummy loads drive nothing.
            set output_net [[$inst findITerm Y] getNet]
            if {$output_net ne "NULL"} {
                lappend tree_nets $output_net
            }
        } elseif {[string match *DFF* $cell] || [string match SDF* $cell]} {
            dict set leaves [$net getName] $net
        }
    }
}
if {![dict size $leaves]} {
    error "cts_timing: no register leaf found below [$clock_net getName]"
}
set dbu [$block getDbUnitsPerMicron]
foreach pin $::cts_plan_ram_pins {
    lassign $pin inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    dict for {name net} $leaves {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set leaf_name ${inst_name}_clock_leaf
    regsub -all {\\?[][]} $leaf_name _ leaf_name
    set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    lassign [$nearest getLocation] feed_x feed_y
    set tap_inst [odb::dbInst_create $block $buffer_master ${leaf_name}_tap]
    $tap_inst setLocation $feed_x $feed_y
    $tap_inst setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block ${leaf_name}_tap_clk]
    $tap_net setSigType CLOCK
    [$tap_inst findITerm A] connect $feed
    [$tap_inst findITerm Y] connect $tap_net
    set leaf_inst [odb::dbInst_create $block $buffer_master $leaf_name]
    $leaf_inst setLocation $pin_x $pin_y
    $leaf_inst setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${leaf_name}_clk]
    $leaf_net setSigType CLOCK
    [$leaf_inst findITerm A] connect $tap_net
    [$leaf_inst findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    puts "cts_timing: $inst_name/$term_name on $leaf_name from [$feed getName] through ${leaf_name}_tap"
}
detailed_placement

# Port budgets count from the built tree, so the constraints are read again
# before timing repair, which the clock tree step leaves to this hook.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
