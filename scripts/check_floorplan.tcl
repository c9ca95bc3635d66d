# Placed design and flow settings against the floorplan and scan targets

set failures {}

proc fail {what} {
    global failures
    lappend failures $what
    puts "check_floorplan: FAIL $what"
}

proc pass {what} {
    puts "check_floorplan: ok   $what"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        fail "flow setting $name is not set"
        return ""
    }
    return $::env($name)
}

proc box_text {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set level $::env(DESIGN_NAME)
set stem [expr {[info exists ::env(CHECK_STEM)] ? $::env(CHECK_STEM) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stem.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level, $stem, die [box_text $die], core [box_text $core]"

# Level targets
# The tiles route M1 to M6 and take their supply on M6. The top routes M1 to
# M7 and carries its supply mesh on M8 and M9.
if {$level eq "lpm_tile"} {
    set signal_top M6
    set supply_top M6
    set supply_pin_layer M6
} elseif {$level eq "lpm_top"} {
    set signal_top M7
    set supply_top M9
    set supply_pin_layer M9
} else {
    fail "no targets for design $level"
    exit 1
}
set signal_top_number [[$tech findLayer $signal_top] getRoutingLevel]
set supply_top_number [[$tech findLayer $supply_top] getRoutingLevel]

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
if {$max_layer ne $signal_top} {
    fail "MAX_ROUTING_LAYER is $max_layer, the target is $signal_top"
} elseif {$min_layer ne "M2"} {
    fail "MIN_ROUTING_LAYER is $min_layer, the target is M2"
} else {
    pass "signal routing $min_layer to $max_layer"
}

set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [$layer getName]
            } elseif {[$layer getRoutingLevel] > $signal_top_number} {
                lappend high_pins "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
if {[llength $high_pins]} {
    fail "[llength $high_pins] signal pins above $signal_top: [lrange $high_pins 0 4]"
} else {
    pass "signal pins on $signal_top or below"
}
set supply_pins [lsort -unique $supply_pins]
if {$supply_pins ne [list $supply_pin_layer]} {
    fail "supply pins on {$supply_pins}, the target is $supply_pin_layer"
} else {
    pass "supply pins on $supply_pin_layer"
}

set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                lappend grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
set too_high {}
foreach name $grid_layers {
    if {[[$tech findLayer $name] getRoutingLevel] > $supply_top_number} {
        lappend too_high $name
    }
}
if {[llength $too_high]} {
    fail "supply grid on $too_high, above $supply_top"
} elseif {$supply_top ni $grid_layers} {
    fail "supply grid reaches no $supply_top, only {$grid_layers}"
} else {
    pass "supply grid on {$grid_layers}"
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Keep-outs
# Every macro keeps a halo free of standard cells, and the flow sets one.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x eq "" || $halo_y eq "" || $halo_x <= 0 || $halo_y <= 0} {
    fail "macro halo is '$halo_x $halo_y', the target is a keep-out on every side"
} else {
    set dbu [$block getDbUnitsPerMicron]
    set reach_x [expr {round($halo_x * $dbu) - 1}]
    set reach_y [expr {round($halo_y * $dbu) - 1}]
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set macro_box [$macro getBBox]
            if {[overlaps $box [expr {[$macro_box xMin] - $reach_x}] [expr {[$macro_box yMin] - $reach_y}] \
                    [expr {[$macro_box xMax] + $reach_x}] [expr {[$macro_box yMax] + $reach_y}]]} {
                lappend intruders "[$inst getName] at [$macro getName]"
            }
        }
    }
    if {[llength $intruders]} {
        fail "[llength $intruders] cells inside a macro keep-out: [lrange $intruders 0 4]"
    } else {
        pass "no cell within $halo_x x $halo_y um of [llength $macros] macros"
    }
}

# Pins of a macro face east when its clock pin lies east of its middle.
proc pins_face_east {inst} {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm clk] getBBox]
    return [expr {([$pin_box xMin] + [$pin_box xMax]) > ([$box xMin] + [$box xMax])}]
}

# Mirrored SRAM pairs with their pins facing the channel between them. The
# channel may be up to a quarter wider than planned, where the core leaves room.
proc check_pairs {rams channel_um what} {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
    set problems 0
    foreach {west east} $sorted {
        set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
        if {![pins_face_east $west] || [pins_face_east $east]} {
            fail "$what pair [$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
            incr problems
        }
        if {$gap < $channel_um - 0.05 || $gap > 1.25 * $channel_um} {
            fail [format "%s pair [$west getName] and [$east getName] are %.2f um apart, the channel is %.1f um or a little more" $what $gap $channel_um]
            incr problems
        }
    }
    if {!$problems} {
        pass [format "%d %s macros in mirrored pairs around channels of at least %.1f um" [llength $rams] $what $channel_um]
    }
}

# Scan chains
# A chain runs from scan_in[n] through the SI pin and QN output of each
# scan flop to scan_out[n]. Buffers and inverters that repair added on the
# way are followed.
proc chain_next {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set pin_name [[$pin getMTerm] getName]
            if {[string match SDF* $master] && $pin_name eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc check_chains {chains flops} {
    set block [ord::get_db_block]
    set on_chain {}
    set lengths {}
    set problems 0
    foreach chain $chains {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail "scan_in\[$chain\] is missing or unconnected"
            incr problems
            continue
        }
        set net [$input getNet]
        set length 0
        set end ""
        while {1} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                set names [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}]
                fail "chain $chain splits or stops after $length flops, at [$net getName] to {$names}"
                incr problems
                break
            }
            lassign [lindex $next 0] kind item
            if {$kind eq "port"} {
                set end $item
                break
            }
            if {[dict exists $on_chain [$item getName]]} {
                fail "chain $chain meets [$item getName] a second time"
                incr problems
                break
            }
            dict set on_chain [$item getName] $chain
            incr length
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [$item getName], whose QN is open"
                incr problems
                break
            }
        }
        if {$end ne "" && $end ne "scan_out\[$chain\]"} {
            fail "chain $chain ends at $end"
            incr problems
        }
        lappend lengths $length
    }
    set missed {}
    foreach inst $flops {
        if {![dict exists $on_chain [$inst getName]]} {
            lappend missed [$inst getName]
        }
    }
    if {[llength $missed]} {
        fail "[llength $missed] scan flops on no chain: [lrange $missed 0 4]"
        incr problems
    }
    if {[llength $lengths]} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        if {$longest - $shortest > max(2, 0.02 * $longest)} {
            fail "chain lengths $lengths are unequal"
            incr problems
        }
    }
    if {!$problems} {
        pass "[llength $chains] scan chains of $lengths flops"
    }
}

# Clock port of a flop, through the clock gates and buffers ahead of it
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return none
}

proc scan_flops {} {
    set flops {}
    set plain {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend plain $inst
        }
    }
    return [list $flops $plain]
}

if {$level eq "lpm_tile"} {

    # Starting utilization
    # Cells and macros over the core, at the floorplan, before any tap,
    # buffer or tree was added.
    set target [setting TILE_CORE_UTILIZATION]
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_1_floorplan.odb
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set area 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set floorplan_core [$floorplan_block getCoreArea]
    set utilization [expr {100.0 * $area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
    if {$target != 54} {
        fail "TILE_CORE_UTILIZATION is $target, the target is 54"
    } elseif {$utilization > 54.0 + 0.2 || $utilization < 54.0 - 1.0} {
        fail [format "starting utilization %.1f%%, the target is 54%%" $utilization]
    } else {
        pass [format "starting utilization %.1f%% (target 54%%)" $utilization]
    }

    # Pins
    # The broadcast lane bits sit on the south edge, and every other pin on
    # the south or the east edge, all in the half of each edge next to the
    # southeast corner.
    set misplaced {}
    set counts {south 0 east 0}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set box [$bterm getBBox]
        set on_south [expr {[$box yMin] == [$die yMin] && [$box xMin] > ([$die xMin] + [$die xMax]) / 2}]
        set on_east [expr {[$box xMax] == [$die xMax] && [$box yMax] < ([$die yMin] + [$die yMax]) / 2}]
        if {$on_south} {
            dict incr counts south
        } elseif {$on_east} {
            dict incr counts east
        }
        if {!$on_south && ([regexp {^probe_(word|ctx)\[} $name] || !$on_east)} {
            lappend misplaced "$name [box_text $box]"
        }
    }
    if {[llength $misplaced]} {
        fail "[llength $misplaced] pins off their side: [lrange $misplaced 0 4]"
    } else {
        pass "[dict get $counts south] pins on the south edge, broadcast bits among them, and [dict get $counts east] on the east edge, next to the southeast corner"
    }

    # Bank macros
    # Eight macros in four banks side by side against the north edge of the core.
    set channel [setting TILE_CHANNEL_UM]
    set problems 0
    if {[llength $macros] != 8} {
        fail "[llength $macros] macros, the target is 8"
        incr problems
    }
    foreach inst $macros {
        set gap [expr {[um [$core yMax]] - [um [[$inst getBBox] yMax]]}]
        if {$gap < 0 || $gap > 0.27} {
            fail [format "macro %s stands %.2f um below the north edge of the core" [$inst getName] $gap]
            incr problems
        }
    }
    if {!$problems} {
        pass "8 macros against the north edge of the core"
    }
    check_pairs $macros $channel bank

    # Chains
    lassign [scan_flops] flops plain
    if {[llength $plain]} {
        fail "[llength $plain] flops are not scan flops: [lrange $plain 0 4]"
    }
    set chains {}
    for {set chain 0} {$chain < [setting TILE_SCAN_CHAINS]} {incr chain} {
        lappend chains $chain
    }
    if {[llength $chains] != 4} {
        fail "TILE_SCAN_CHAINS is [llength $chains], the tile has 4 chains"
    }
    check_chains $chains $flops
}

if {$level eq "lpm_top"} {
    set width [um [$die dx]]
    set height [um [$die dy]]

    # Outline
    set ratio [expr {$width / $height}]
    if {abs($ratio - 2.5) > 0.01} {
        fail [format "outline %.1f x %.1f um is %.3f to 1, the target is 2.5" $width $height $ratio]
    } else {
        pass [format "outline %.1f x %.1f um, %.3f to 1" $width $height $ratio]
    }

    # Notch
    # The northeast cell of the 3 by 2 grid is blocked to placement and to
    # routing on every layer, and holds no row and no instance.
    set notch [list [expr {[$die xMin] + 2 * [$die dx] / 3}] [expr {[$die yMin] + [$die dy] / 2}] [$die xMax] [$die yMax]]
    set slack [expr {round([$block getDbUnitsPerMicron])}]
    proc covers {box notch slack} {
        lassign $notch x0 y0 x1 y1
        return [expr {[$box xMin] <= $x0 + $slack && [$box yMin] <= $y0 + $slack && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
    }
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        if {[covers [$blockage getBBox] $notch $slack]} {
            set placement_blocked 1
        }
    }
    set routing_blocked {}
    foreach obstruction [$block getObstructions] {
        if {[covers [$obstruction getBBox] $notch $slack]} {
            lappend routing_blocked [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $routing_blocked} {
            lappend open_layers [$layer getName]
        }
    }
    lassign $notch x0 y0 x1 y1
    set inside {}
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] [expr {$x0 + $slack}] [expr {$y0 + $slack}] $x1 $y1]} {
            lappend inside "row [$row getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] [expr {$x0 + $slack}] [expr {$y0 + $slack}] $x1 $y1]} {
            lappend inside [$inst getName]
        }
    }
    if {!$placement_blocked} {
        fail "the notch has no placement blockage"
    } elseif {[llength $open_layers]} {
        fail "the notch is open to routing on $open_layers"
    } elseif {[llength $inside]} {
        fail "[llength $inside] rows or instances in the notch: [lrange $inside 0 4]"
    } else {
        pass "notch [format "(%.1f %.1f) (%.1f %.1f)" [um $x0] [um $y0] [um $x1] [um $y1]] blocked to placement and to routing on every layer"
    }

    # Tiles
    # Northwest R0, southwest MX below it, north MY east of it, east R180 at the
    # south edge of the arm. The southwest and north tiles line up with the
    # northwest tile, so that mirrored pins meet across 12 um channels.
    set tiles {}
    set rams {}
    foreach inst $macros {
        switch [[$inst getMaster] getName] {
            lpm_tile { lappend tiles $inst }
            fakeram_256x128 { lappend rams $inst }
        }
    }
    set expected {northwest R0 southwest MX north MY east R180}
    set found {}
    foreach inst $tiles {
        set box [$inst getBBox]
        set column [expr {int(3.0 * ((([$box xMin] + [$box xMax]) / 2) - [$die xMin]) / [$die dx])}]
        set row [expr {int(2.0 * ((([$box yMin] + [$box yMax]) / 2) - [$die yMin]) / [$die dy])}]
        set place [dict get {0,0 southwest 0,1 northwest 1,1 north 2,0 east 1,0 top 2,1 notch} $column,$row]
        dict set found $place $inst
    }
    set problems 0
    if {[llength $tiles] != 4 || [dict size $found] != 4 || [dict exists $found top] || [dict exists $found notch]} {
        fail "tiles at {[dict keys $found]}, the targets are northwest, southwest, north and east"
        incr problems
    } else {
        foreach {place orientation} $expected {
            set inst [dict get $found $place]
            if {[$inst getOrient] ne $orientation} {
                fail "$place tile [$inst getName] is [$inst getOrient], the target is $orientation"
                incr problems
            }
        }
        set northwest [[dict get $found northwest] getBBox]
        set southwest [[dict get $found southwest] getBBox]
        set north [[dict get $found north] getBBox]
        set east [[dict get $found east] getBBox]
        set west_channel [um [expr {[$northwest yMin] - [$southwest yMax]}]]
        set north_channel [um [expr {[$north xMin] - [$northwest xMax]}]]
        foreach {name value} [list west $west_channel north $north_channel] {
            if {$value <= 0 || $value > 12.0} {
                fail [format "%s channel %.3f um, the target is at most 12 um" $name $value]
                incr problems
            }
        }
        if {[$northwest xMin] != [$southwest xMin] || [$northwest yMin] != [$north yMin]} {
            fail "the southwest and north tiles do not line up with the northwest tile"
            incr problems
        }
        if {[um [expr {[$east yMin] - [$die yMin]}]] > 1.0} {
            fail "the east tile stands off the south edge"
            incr problems
        }
        if {!$problems} {
            pass [format "4 tiles in place, channels %.3f um (west) and %.3f um (north)" $west_channel $north_channel]
        }
    }

    # Next-hop SRAMs
    # Four macros on the south edge of the top cell, in two facing pairs.
    set problems 0
    if {[llength $rams] != 4} {
        fail "[llength $rams] next-hop SRAMs, the target is 4"
        incr problems
    }
    foreach inst $rams {
        set box [$inst getBBox]
        set column [expr {int(3.0 * ((([$box xMin] + [$box xMax]) / 2) - [$die xMin]) / [$die dx])}]
        if {$column != 1 || [um [expr {[$box yMin] - [$die yMin]}]] > 5.0} {
            fail "next-hop SRAM [$inst getName] at [box_text $box] is not on the south edge of the top cell"
            incr problems
        }
    }
    if {!$problems} {
        pass "4 next-hop SRAMs on the south edge of the top cell"
    }
    check_pairs $rams 18.0 next-hop

    # Pins
    # Keys, results, clock, core reset and scan on the south edge under the
    # top cell; the register port at the south end of the west edge.
    set misplaced {}
    set counts {south 0 west 0}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set box [$bterm getBBox]
        if {[string match reg_* $name]} {
            set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] < [$die yMin] + [$die dy] / 4}]
            dict incr counts west
        } else {
            set column [expr {int(3.0 * ((([$box xMin] + [$box xMax]) / 2) - [$die xMin]) / [$die dx])}]
            set ok [expr {[$box yMin] == [$die yMin] && $column == 1}]
            dict incr counts south
        }
        if {!$ok} {
            lappend misplaced "$name [box_text $box]"
        }
    }
    if {[llength $misplaced]} {
        fail "[llength $misplaced] pins off their side: [lrange $misplaced 0 4]"
    } else {
        pass "[dict get $counts south] pins on the south edge under the top cell, [dict get $counts west] at the south end of the west edge"
    }

    # Chains
    # Chains 16 to 22 hold the top's clk registers and chain 23 its reg_clk
    # registers. The tiles' chains 0 to 15 pass through their own ports. Only
    # the synchronizers' flops stay plain.
    lassign [scan_flops] flops plain
    set stray {}
    foreach inst $plain {
        if {![string match *_sync.* [$inst getName]]} {
            lappend stray [$inst getName]
        }
    }
    if {[llength $stray]} {
        fail "[llength $stray] flops are not scan flops: [lrange $stray 0 4]"
    }
    if {![llength $flops]} {
        fail "the top's registers are not scan flops"
    } else {
        set by_clock {clk {} reg_clk {}}
        foreach inst $flops {
            dict lappend by_clock [clock_port $inst] $inst
        }
        if {[dict size $by_clock] != 2} {
            fail "scan flops on clocks {[dict keys $by_clock]}"
        }
        check_chains {16 17 18 19 20 21 22} [dict get $by_clock clk]
        check_chains {23} [dict get $by_clock reg_clk]
    }
}

if {[llength $failures]} {
    puts "check_floorplan: FAIL [llength $failures] targets missed in $level"
    exit 1
}
puts "check_floorplan: PASS $level"
