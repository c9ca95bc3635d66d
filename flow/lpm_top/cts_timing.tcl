# Tile insertion delay
# The tile's timing view counts its clock insertion delay into every arc, so
# its registers see the clock that much after the tile's clock pin. The tile
# flow measures it and the top drives each tile clock pin early by as much.
if {![info exists ::env(TILE_CLOCK_INSERTION)]} {
    error "cts_timing: TILE_CLOCK_INSERTION does not name the tile's insertion delay file"
}
set insertion_file $::env(TILE_CLOCK_INSERTION)
if {![file readable $insertion_file]} {
    error "cts_timing: no tile insertion delay in $insertion_file; run the tile's clock tree step first"
}
set stream [open $insertion_file]
set insertion_line [string trim [read $stream]]
close $stream
if {![regexp {^insertion_ps (\S+) ([0-9.]+)$} $insertion_line -> slow_corner tile_insertion]} {
    error "cts_timing: $insertion_file holds '$insertion_line', not 'insertion_ps CORNER VALUE'"
}
puts "cts_timing: tile insertion delay $tile_insertion ps at $slow_corner"

# Arrivals
# Every arrival here is the midpoint of early and late latency, in ps, as
# the port budgets count it.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source flow/lpm_top/layer_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

proc pin_arrival {iterm corner} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc register_means {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [dict map {corner seconds} $means { sta::time_sta_ui $seconds }]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock buffers
# A stage is a buffer placed at a point, driving a new clock net.
proc add_stage {cell name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_clk]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# Removes a chain of stages and gives its loads back to the chain's input.
proc remove_stages {names input_net} {
    set block [ord::get_db_block]
    if {![llength $names]} {
        return
    }
    set output_net [[[$block findInst [lindex $names end]] findITerm Y] getNet]
    foreach iterm [clock_sinks $output_net] {
        $iterm disconnect
        $iterm connect $input_net
    }
    foreach name $names {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Puts a chain of count stages between input_net and the given loads, all at
# one point, and returns the names of its instances.
proc add_delay_chain {cell prefix count x y input_net loads} {
    set names {}
    set net $input_net
    for {set stage 0} {$stage < $count} {incr stage} {
        lappend names ${prefix}_$stage
        set net [add_stage $cell ${prefix}_$stage $x $y $net]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $names
}

# New buffers are placed where they were made, then legalized.
proc update_arrivals {} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# SRAM clock pins on register leaves
# Each next-hop SRAM gets a leaf buffer of its own beside its clock pin, fed
# from two levels above the register leaf nearest to it. Fed one level
# above, its large clock pin put it 31 to 38 ps after the register mean at
# WC, and 260 paths from the configuration registers into it fell under the
# hold margin. From higher up it comes early, and the pin delay below
# brings it to the register mean.
set leaves {}
set tree_nets [list $clock_net]
while {[llength $tree_nets]} {
    set net [lindex $tree_nets end]
    set tree_nets [lrange $tree_nets 0 end-1]
    foreach iterm [clock_sinks $net] {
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
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx12_ASAP7_75t_L
set pin_drivers {}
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
    set upper [$feed getFirstOutput]
    if {$upper ne "NULL" && [[$upper getInst] findITerm A] ne "NULL"} {
        set feed [[[$upper getInst] findITerm A] getNet]
    }
    set x [expr {$pin_x / double($dbu)}]
    set y [expr {$pin_y / double($dbu)}]
    $iterm connect [add_stage $buffer_cell ${inst_name}_clock_leaf $x $y $feed]
    dict set pin_drivers $iterm [list ${inst_name}_clock_leaf $feed $x $y {} 0.0]
    puts "cts_timing: $inst_name/$term_name on a leaf from [$feed getName]"
}

# Tile clock trunks
# Tile clock pins that lie close together share a trunk of buffers from the
# clock port, first north, then east or west, one buffer every trunk_step
# um. Each pin then has a driver of its own beside it, and any delay that
# it needs goes in ahead of that driver.
set trunk_step 100.0
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
set groups {}
foreach pin $::cts_plan_tile_pins {
    lassign $pin inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex [lindex $groups $index] 0] first_iterm first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) < 40.0} {
            lset groups $index end+1 [list $iterm $x $y]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list [list $iterm $x $y]]
    }
}
set trunk_index 0
set tile_drivers {}
foreach members $groups {
    set end_x 0.0
    set end_y 0.0
    foreach member $members {
        set end_x [expr {$end_x + [lindex $member 1] / [llength $members]}]
        set end_y [expr {$end_y + [lindex $member 2] / [llength $members]}]
    }
    set rise [expr {abs($end_y - $port_y)}]
    set length [expr {$rise + abs($end_x - $port_x)}]
    set stages [expr {max(2, int(ceil($length / $trunk_step)) + 1)}]
    set net $clock_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$stage == 0 ? 2.0 : $length * $stage / ($stages - 1)}]
        if {$along <= $rise} {
            set x $port_x
            set y [expr {$port_y + ($end_y > $port_y ? $along : -$along)}]
        } else {
            set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * ($along - $rise)}]
            set y $end_y
        }
        set net [add_stage $buffer_cell tile_clock_trunk${trunk_index}_$stage $x $y $net]
    }
    foreach member $members {
        lassign $member iterm x y
        set name [[$iterm getInst] getName]_clock_driver
        $iterm connect [add_stage $buffer_cell $name $x $y $net]
        dict set tile_drivers $iterm [list $name $net $x $y {}]
        dict set pin_drivers $iterm [list $name $net $x $y {} $tile_insertion]
    }
    incr trunk_index
}

proc tile_arrivals {drivers corner} {
    set arrivals {}
    foreach iterm [dict keys $drivers] {
        dict set arrivals $iterm [pin_arrival $iterm $corner]
    }
    return $arrivals
}

# Leaf balance
# The builder balances the branches behind clock gates against the free ones
# only coarsely: at WC the gated registers came 21 to 27 ps before the free
# ones, and the free leaves spread over 35 ps with their loads. A path from
# an early leaf to a late one lost that much hold slack. Each leaf that is
# early against the latest gets a delay chain ahead of its driver, and a
# second pass corrects the chains.
proc leaf_means {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set sums {}
    dict for {pin corners} $pins {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict lappend sums [$driver getInst] [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [dict map {driver values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Gives each leaf of the clock a delay chain ahead of its driver that brings
# it to the target, and corrects the chains that an earlier call made.
proc balance_leaves {clock corner chains target stage_cell stage_delay} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stages 0
    dict for {driver mean} [leaf_means $clock $corner] {
        set name [$driver getName]
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        set feed [$input getNet]
        set chain {}
        if {[dict exists $chains $name]} {
            lassign [dict get $chains $name] feed chain
        }
        set count [expr {max(0, [llength $chain] + int(round(($target - $mean) / $stage_delay)))}]
        if {$count != [llength $chain]} {
            remove_stages $chain $feed
            lassign [$driver getLocation] x y
            set chain [add_delay_chain $stage_cell ${name}_balance $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $feed [list $input]]
            dict set chains $name [list $feed $chain]
        }
        incr stages $count
    }
    puts [format "cts_timing: %s leaves to %.1f ps, %d stages" $clock $target $stages]
    return $chains
}

proc latest_leaf {clock corner} {
    return [tcl::mathfunc::max {*}[dict values [leaf_means $clock $corner]]]
}

# A BUFx4 stage with its load takes about 26 ps at WC.
set stage_cell BUFx4_ASAP7_75t_L
set stage_delay 26.0
update_arrivals
set leaf_target [latest_leaf clk $slow_corner]
set leaf_chains [balance_leaves clk $slow_corner {} $leaf_target $stage_cell $stage_delay]
update_arrivals
set leaf_chains [balance_leaves clk $slow_corner $leaf_chains $leaf_target $stage_cell $stage_delay]

# Register tree delay
# The registers' mean arrival must be the tile pins' arrival plus the tile's
# insertion delay. If the trunks are too slow for that, a delay chain at the
# root holds back the whole register tree. The chain shifts every register
# alike, so the mean follows the arrival at the root buffers.
update_arrivals
set arrivals [tile_arrivals $tile_drivers $slow_corner]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set untuned_mean [dict get [register_means clk] $slow_corner]
set root_loads {}
foreach iterm [clock_sinks $clock_net] {
    if {![string match tile_clock_trunk* [[$iterm getInst] getName]]} {
        lappend root_loads $iterm
    }
}
set root_x 0.0
set root_y 0.0
foreach iterm $root_loads {
    lassign [[$iterm getInst] getLocation] x y
    set root_x [expr {$root_x + $x / double($dbu) / [llength $root_loads]}]
    set root_y [expr {$root_y + $y / double($dbu) / [llength $root_loads]}]
}
set register_mean $untuned_mean
set root_chain {}
for {set round 0} {$round < 3} {incr round} {
    set shortfall [expr {$latest + $tile_insertion - $register_mean}]
    set count [expr {max(0, [llength $root_chain] + int(round($shortfall / $stage_delay)))}]
    if {$count == [llength $root_chain]} {
        break
    }
    remove_stages $root_chain $clock_net
    set root_chain [add_delay_chain $stage_cell clock_root_delay $count $root_x $root_y $clock_net $root_loads]
    update_arrivals
    set register_mean [dict get [register_means clk] $slow_corner]
    if {$count > 0} {
        set stage_delay [expr {max(5.0, ($register_mean - $untuned_mean) / $count)}]
    }
    puts [format "cts_timing: root delay chain of %d, register mean %.1f ps, latest tile pin %.1f ps" $count $register_mean $latest]
}

# Tile and SRAM pin delay
# Each tile pin must lead the register mean by the tile's insertion delay,
# and each SRAM pin meet it. A pin that is early gets a delay chain ahead
# of its driver, with a second pass to correct the first.
set arrivals [tile_arrivals $pin_drivers $slow_corner]
for {set round 0} {$round < 2} {incr round} {
    set changed 0
    dict for {iterm driver} $pin_drivers {
        lassign $driver name feed_net x y chain lead
        set target [expr {$register_mean - $lead}]
        set count [expr {max(0, [llength $chain] + int(round(($target - [dict get $arrivals $iterm]) / $stage_delay)))}]
        if {$count == [llength $chain]} {
            continue
        }
        set driver_input [[[ord::get_db_block] findInst $name] findITerm A]
        remove_stages $chain $feed_net
        set chain [add_delay_chain $stage_cell ${name}_delay $count $x $y $feed_net [list $driver_input]]
        dict set pin_drivers $iterm [list $name $feed_net $x $y $chain $lead]
        set changed 1
    }
    if {!$changed} {
        break
    }
    update_arrivals
    set arrivals [tile_arrivals $pin_drivers $slow_corner]
}

# Register-port clock leaves
# The free reg_clk registers (cts_plan.tcl) lie near the port, in the strip
# under the southwest tile, in the channel east of it and between the first
# two next-hop SRAMs. Each 20 um square that holds any of them gets a leaf
# buffer, with at most 16 registers a leaf. The leaves of each 50 um column
# hang on a tap at their mean position, and a trunk from the port joins the
# taps from west to east, with a buffer at least every 50 um between them.
set register_port_bterm [$block findBTerm reg_clk]
set register_port_net [$register_port_bterm getNet]
set squares {}
foreach pin $::cts_plan_register_port_pins {
    lassign $pin inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    dict lappend squares "[expr {int($x / 20.0)}],[expr {int($y / 20.0)}]" [list $iterm $x $y]
}
set columns {}
dict for {square members} $squares {
    set members [lsort -real -index 1 $members]
    set count [expr {int(ceil([llength $members] / 16.0))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
        set group [lrange $members $first [expr {$first + $size - 1}]]
        set center_x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
        dict lappend columns [expr {int($center_x / 50.0)}] [list $center_x $center_y $group]
    }
}

proc centroid {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    return [list $x $y]
}

lassign [$register_port_bterm getFirstPinLocation] found port_x port_y
set last_x [expr {$port_x / double($dbu) + 2.0}]
set last_y [expr {$port_y / double($dbu)}]
set net [add_stage $buffer_cell register_port_trunk_0 $last_x $last_y $register_port_net]
set stage 1
set leaf_index 0
set taps {}
foreach column [lsort -integer [dict keys $columns]] {
    set leaves [dict get $columns $column]
    lassign [centroid $leaves] tap_x tap_y
    set length [expr {abs($tap_x - $last_x) + abs($tap_y - $last_y)}]
    set steps [expr {max(1, int(ceil($length / 50.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= abs($tap_x - $last_x)} {
            set x [expr {$last_x + ($tap_x > $last_x ? $along : -$along)}]
            set y $last_y
        } else {
            set x $tap_x
            set y [expr {$last_y + ($tap_y > $last_y ? 1 : -1) * ($along - abs($tap_x - $last_x))}]
        }
        set net [add_stage $buffer_cell register_port_trunk_$stage $x $y $net]
        incr stage
    }
    lassign [list $tap_x $tap_y] last_x last_y
    lappend taps [list $tap_x $tap_y $net]
    foreach leaf $leaves {
        lassign $leaf x y group
        set leaf_net [add_stage $buffer_cell register_port_leaf_$leaf_index $x $y $net]
        foreach member $group {
            [lindex $member 0] connect $leaf_net
        }
        incr leaf_index
    }
}
puts "cts_timing: [llength $::cts_plan_register_port_pins] reg_clk registers on $leaf_index leaves, trunk of $stage buffers"

# The builder's tree of the word gates has its root beside them, about 250
# um from the port, and its long-wire repair put two buffers on the way
# there, the last of which read 106 ps of slew at TT. That root moves onto
# the nearest tap of the trunk, and the two buffers go.
set repair_buffers {}
set gate_roots {}
set loads [clock_sinks $register_port_net]
while {[llength $loads]} {
    set iterm [lindex $loads end]
    set loads [lrange $loads 0 end-1]
    set inst [$iterm getInst]
    if {[$inst getName] eq "register_port_trunk_0"} {
        continue
    }
    if {[string match wire* [$inst getName]]} {
        lappend repair_buffers $inst
        lappend loads {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
        lappend gate_roots $iterm
    }
}
foreach iterm $gate_roots {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set tap [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}] [lindex $tap 2]}]] 0 1]
    $iterm disconnect
    $iterm connect $tap
    puts "cts_timing: [[$iterm getInst] getName] moved onto [$tap getName]"
}
foreach inst $repair_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Register-port clock balance
# The leaves of the free registers and of the word gates are balanced as
# those of clk.
update_arrivals
set leaf_target [latest_leaf reg_clk $slow_corner]
set leaf_chains [balance_leaves reg_clk $slow_corner {} $leaf_target $stage_cell $stage_delay]
update_arrivals
set leaf_chains [balance_leaves reg_clk $slow_corner $leaf_chains $leaf_target $stage_cell $stage_delay]

update_arrivals

# Constraints again
# Port budgets count from the built tree, so the constraints are read again
# before timing repair, which the clock tree step leaves to this hook.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Port registers
# The registers that a port reaches through logic alone, found forwards
# from inputs and backwards from outputs. Tile pins count as ports here.
proc is_register {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[string match *DFF* $cell] || [string match SDF* $cell]}]
}

proc port_registers {nets direction} {
    set seen {}
    set registers {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {$direction eq "forward"} {
                if {![$iterm isInputSignal] || [string match ICG* [[$inst getMaster] getName]]} {
                    continue
                }
            } elseif {![$iterm isOutputSignal]} {
                continue
            }
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] ni {CLK SE}} {
                    dict set registers [$inst getName] 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL"} {
                    continue
                }
                if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
                    lappend nets $next
                }
            }
        }
    }
    return [dict keys $registers]
}

proc port_nets {ports} {
    set nets {}
    foreach port $ports {
        lappend nets [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    }
    return $nets
}

set tile_inputs {}
set tile_outputs {}
foreach pin $::cts_plan_tile_pins {
    foreach iterm [[$block findInst [lindex $pin 0]] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {clk scan_en}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend tile_inputs $net
        } elseif {[$iterm isOutputSignal]} {
            lappend tile_outputs $net
        }
    }
}
set interfaces [list \
    keys clk [port_registers [port_nets $key_inputs] forward] \
    results clk [port_registers [port_nets $result_outputs] backward] \
    tile_lanes clk [port_registers [lsort -unique $tile_inputs] backward] \
    tile_responses clk [port_registers [lsort -unique $tile_outputs] forward] \
    register_requests reg_clk [port_registers [port_nets $host_inputs] forward] \
    register_replies reg_clk [port_registers [port_nets $host_outputs] backward]]

# Clock plan report
set report [open $::env(REPORTS_DIR)/4_top_clock_plan.rpt w]
puts $report "tile insertion delay [format %.1f $tile_insertion] ps at $slow_corner, from $insertion_file"
puts $report "root delay chain [llength $root_chain] x $stage_cell, register mean before it [format %.1f $untuned_mean] ps at $slow_corner"
puts $report ""
set means {}
foreach clock {clk reg_clk} {
    dict set means $clock [register_means $clock]
    dict for {corner mean} [dict get $means $clock] {
        puts $report [format "register mean  %-8s %-3s %7.1f ps" $clock $corner $mean]
    }
}
puts $report ""
puts $report "clock pin                                 corner  arrival  mean - arrival"
foreach pin [concat $::cts_plan_tile_pins $::cts_plan_ram_pins] {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    foreach corner [dict keys [dict get $means clk]] {
        set arrival [pin_arrival $iterm $corner]
        puts $report [format "%-42s %-3s %8.1f %8.1f" [join $pin /] $corner $arrival [expr {[dict get $means clk $corner] - $arrival}]]
    }
}
puts $report ""
puts $report "port registers      clock    corner  count  earliest  latest  (from the mean, ps)"
foreach {interface clock registers} $interfaces {
    set arrivals {}
    foreach name $registers {
        set pin [sta::find_pin $name/CLK]
        dict for {pin_clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner seconds} $corners {
                dict lappend arrivals $corner [expr {[sta::time_sta_ui $seconds] - [dict get $means $clock $corner]}]
            }
        }
    }
    dict for {corner offsets} $arrivals {
        puts $report [format "%-19s %-8s %-6s %6d %9.1f %7.1f" $interface $clock $corner [llength $offsets] \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
close $report

# Clock network held
# Repair at this stage and at global route could otherwise buffer or resize
# clock nets and undo the balance above. Every clock net and the buffer or
# gate that drives it are kept as built from here on.
set held_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    $net setDoNotTouch 1
    incr held_nets
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|ICG)} [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] setDoNotTouch 1
    }
}
puts "cts_timing: $held_nets clock nets and their buffers set dont_touch"

# Port hold chains (flow/common/port_hold_chains.tcl)
source flow/common/port_hold_chains.tcl
set data_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {clk reg_clk}} {
        lappend data_ports $port
    }
}
port_hold_chains $data_ports $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_L 20.0

# Timing repair
# As at placement, the flops go back to LVT after the first pass, and a
# second pass without Vt swaps repairs what that costs.
source flow/common/flop_vt.tcl
repair_timing_helper
restore_flop_vt
repair_timing_helper -skip_vt_swap -skip_crit_vt_swap
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
