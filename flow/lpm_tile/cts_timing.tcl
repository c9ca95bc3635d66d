# SRAM clock pins on register leaves
# cts_plan.tcl took the SRAMs' clock pins off the clk net before the tree.
# Each SRAM now gets a leaf buffer of its own, at the same depth as the
# register leaves: a copy of a register leaf's driver, beside it and on the
# same input net, whose output runs to the SRAM's clock pin. Of the register
# leaves nearest to the pin, the one whose copy brings the SRAM closest to the
# registers' mean arrival is kept. The earlier tap and leaf pair put a second
# buffer and up to 64 um of feed wire on the SRAM branch, which clocked the
# SRAMs up to 110 ps after the registers (runs/tile_cts_balance.rst).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Registers that the tree builder hung on its trunk nets move to leaf nets
# (flow/lpm_tile/clock_rehang.tcl).
source $::env(TILE_FLOW_DIR)/clock_rehang.tcl
tile_rehang_trunk_registers $block
proc tile_clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
# Registers behind clock gates count in the mean, and only free-running
# leaves can feed an SRAM.
set leaves {}
set registers {}
set tree_nets [list [list $clock_net 0]]
while {[llength $tree_nets]} {
    lassign [lindex $tree_nets end] net gated
    set tree_nets [lrange $tree_nets 0 end-1]
    foreach iterm [tile_clock_sinks $net] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set output_net NULL
        if {[string match BUF* $cell]} {
            # The builder's dummy loads drive nothing.
            set output_net [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output_net [[$inst findITerm GCLK] getNet]
            set gated 1
        } elseif {[string match *DFF* $cell] || [string match SDF* $cell]} {
            if {!$gated} {
                dict set leaves [$net getName] $net
            }
            lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {$output_net ne "NULL"} {
            lappend tree_nets [list $output_net $gated]
        }
    }
}
if {![dict size $leaves]} {
    error "cts_timing: no register leaf found below [$clock_net getName]"
}

# Clock arrivals on placement estimates, the clock wires on M5
proc tile_clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc tile_register_mean {registers} {
    set sum 0.0
    set count 0
    foreach pin $registers {
        set arrival [tile_clock_arrival $pin]
        if {$arrival ne "" && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max

# Clock drivers one size up where their loads see more than 60 ps at WC on
# placement estimates (flow/common/clock_resize.tcl). A net that the
# largest driver cannot bring under the limit at its register pins is split
# in two instead: on tile_build_5 a queue slot's leaf of 15 registers over
# 50 by 32 um kept 77.7 ps here with a BUFx16f and read 71.5 ps at TT at
# sign-off against 60 ps (signoff_tile_7). These estimates read the clock
# nets' slew 0.5 ps below the routed extraction on average and at most
# 14.5 ps below it (runs/tile_build_5.rst).
source $::env(COMMON_DIR)/clock_resize.tcl
for {set round 1} {$round <= 5} {incr round} {
    set resized [clock_resize_round $block 60.0 cts_timing]
    set twins {}
    if {![llength $resized]} {
        set twins [clock_split_round $block 60.0 cts_timing]
    }
    puts "cts_timing: round $round, [llength $resized] clock drivers resized, [llength $twins] nets split"
    if {![llength $resized] && ![llength $twins]} {
        break
    }
    estimate_parasitics -placement
}
set register_mean [tile_register_mean $registers]
puts [format "cts_timing: register mean arrival %.1f ps over %d clock pins" $register_mean [llength $registers]]

# Candidate branches for each SRAM, tried for all eight at once. One buffer
# beside the nearest register leaf's driver (1) or beside its parent (2), on
# that driver's input net and with the long wire to the SRAM behind it; or a
# tap beside the parent (3), the grandparent (4) or the leaf's driver itself
# (5) with a leaf buffer at the SRAM's pin, so that a strong driver takes the
# long wire and the pin sees a short one. The branch closest to the register
# mean is kept.
proc tile_parent {driver} {
    set input [[$driver findITerm A] getNet]
    set parent [$input getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
        return $driver
    }
    return [$parent getInst]
}
proc tile_ram_branch {branch choice} {
    lassign $branch leaf_inst tap_inst tap_net ancestors pin_x pin_y
    foreach inst [list $leaf_inst $tap_inst] {
        set input [$inst findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
    }
    [$tap_inst findITerm Y] disconnect
    set anchor [lindex $ancestors [lindex {- 0 1 1 2 0} $choice]]
    set feed [[$anchor findITerm A] getNet]
    lassign [$anchor getLocation] x y
    if {$choice <= 2} {
        $leaf_inst setLocation $x $y
        [$leaf_inst findITerm A] connect $feed
        $tap_inst setLocation $x $y
    } else {
        $tap_inst setLocation $x $y
        [$tap_inst findITerm A] connect $feed
        [$tap_inst findITerm Y] connect $tap_net
        $leaf_inst setLocation $pin_x $pin_y
        [$leaf_inst findITerm A] connect $tap_net
    }
    return $anchor
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set branches {}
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
    set parent [tile_parent $nearest]
    set ancestors [list $nearest $parent [tile_parent $parent]]
    set leaf_name ${inst_name}_clock_leaf
    regsub -all {\\?[][]} $leaf_name _ leaf_name
    set leaf_inst [odb::dbInst_create $block $buffer_master $leaf_name]
    set tap_inst [odb::dbInst_create $block $buffer_master ${leaf_name}_tap]
    foreach inst [list $leaf_inst $tap_inst] {
        $inst setLocation $pin_x $pin_y
        $inst setPlacementStatus PLACED
    }
    set tap_net [odb::dbNet_create $block ${leaf_name}_tap_clk]
    $tap_net setSigType CLOCK
    set leaf_net [odb::dbNet_create $block ${leaf_name}_clk]
    $leaf_net setSigType CLOCK
    [$leaf_inst findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    dict set branches ${inst_name}/${term_name} [list $leaf_inst $tap_inst $tap_net $ancestors $pin_x $pin_y]
}

set offsets {}
foreach choice {1 2 3 4 5} {
    dict for {pin branch} $branches {
        tile_ram_branch $branch $choice
    }
    estimate_parasitics -placement
    set line {}
    dict for {pin branch} $branches {
        set offset [expr {[tile_clock_arrival $pin] - $register_mean}]
        dict lappend offsets $pin $offset
        lappend line [format %+.1f $offset]
    }
    puts "cts_timing: branch $choice, offsets from the register mean (ps): $line"
}
dict for {pin branch} $branches {
    set best 1
    set list [dict get $offsets $pin]
    foreach choice {2 3 4 5} {
        if {abs([lindex $list [expr {$choice - 1}]]) < abs([lindex $list [expr {$best - 1}]])} {
            set best $choice
        }
    }
    set anchor [tile_ram_branch $branch $best]
    lassign $branch leaf_inst tap_inst tap_net
    if {$best <= 2} {
        odb::dbInst_destroy $tap_inst
        odb::dbNet_destroy $tap_net
    }
    puts [format "cts_timing: %s on branch %d from %s, %+.1f ps from the register mean" \
        $pin $best [$anchor getName] [lindex $list [expr {$best - 1}]]]
}
detailed_placement

# Port budgets count from the built tree, so the constraints are read again
# before timing repair, which the clock tree step leaves to this hook.
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
