# Clock drivers sized up by the slew at their loads
#
# Sign-off holds clock pins to 60 ps at TT. Slew at SS is about 1.16 times
# that at TT on the tile's leaves (79 ps for 68 ps in signoff_tile_6), so a
# driver whose loads see more than a given slew at WC takes the next larger
# size of the same kind. Sourced by the tile's tree stage
# (flow/lpm_tile/cts_timing.tcl, on placement estimates) and by the repair
# stage of either level (flow/common/eco_repair.tcl, on extracted
# parasitics). The caller has the timer's parasitics in place.

set ::clock_resize_larger {
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# Worst slew (ps, the timer's slew_max over its corners) at the input pins of
# a clock net's loads. Sign-off's clock-slew limit is read at register pins;
# a macro's clock pin is held only to the electrical limit (signoff_tile_6
# counts 3,990 of 3,998 clock pins, the eight SRAMs left out).
proc clock_resize_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# One round: every clock net whose loads see more than limit_ps gets its
# driver's next size. Returns the instances resized.
proc clock_resize_round {block limit_ps tag} {
    set resized {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set worst [clock_resize_load_slew $net]
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {$worst > $limit_ps && [dict exists $::clock_resize_larger $cell]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_resize_larger $cell]]
            lappend resized $inst
            puts [format "%s: %s %s to %s, clock slew %.1f ps at WC" $tag [$inst getName] $cell \
                [dict get $::clock_resize_larger $cell] $worst]
        }
    }
    return $resized
}

# Worst slew at WC at a net's register clock pins, which sign-off holds to
# its clock-slew limit. A clock buffer's input is held only to the
# electrical limit.
proc clock_register_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin is_register_clock]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Splits of wire-bound clock nets
# A driver at the largest size whose register pins still see more than
# limit_ps drives a net too long for any size. It gets a twin of the same
# cell on its input net, the loads are cut in two at the median along the
# longer side of their box, and each driver moves to the middle of its
# half, so both halves keep the depth of the tree. Returns the new drivers.
proc clock_split_round {block limit_ps tag} {
    set dbu [$block getDbUnitsPerMicron]
    set twins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set cell [[$driver getMaster] getName]
        if {![string match BUF* $cell] || [dict exists $::clock_resize_larger $cell]} {
            continue
        }
        set worst [clock_register_slew $net]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {$worst <= $limit_ps || [llength $loads] < 4} {
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        set first [lrange $loads 0 [expr {$half - 1}]]
        set second [lrange $loads $half end]

        set index 0
        while {[$block findInst [$driver getName]_split$index] ne "NULL"} {
            incr index
        }
        set name [$driver getName]_split$index
        set twin [odb::dbInst_create $block [$driver getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach load $second {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $twin_net
        }
        foreach {inst group} [list $driver $first $twin $second] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lappend twins $twin
        puts [format "%s: %s split, %d and %d loads, register clock slew %.1f ps at WC" $tag [$net getName] \
            [llength $first] [llength $second] $worst]
    }
    return $twins
}
