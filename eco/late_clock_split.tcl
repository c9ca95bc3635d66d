# Wire-bound clock leaves split in two (late kit's ECO of the tile, sourced
# by eco/late_eco_edits.tcl inside the incremental global route)
#
# The late kit's 12% more capacitance on M2 to M5 put one queue slot's leaf,
# clknet_3_0_0_banks[2].u_bank.u_queue.slots[4].slot_clock, at 63.3 ps at TT
# on 9 register clock pins against sign-off's 60 ps (signoff_tile_eco_2).
# Its driver is a BUFx16f, the largest clock buffer, and its own output
# switches in 21 ps at TT: the slew builds up along the 20.5 fF of wire to
# its 19 loads, so no size of the driver helps, and the clock resize of
# flow/common/clock_resize.tcl passes it by. The stage's extraction and
# sign-off's read the same 67.8 ps at SS and 63.3 ps at TT on that net
# (runs/late_eco_tile_4.rst).
#
# Each clock net whose driver is a buffer at the largest size, and whose
# register clock pins see more than the stage's bound at WC, gets a twin of
# its driver on the same input net. The loads are cut in two at the median
# along the longer side of their box, and the twin stands at the middle of
# the half it drives, so both halves keep the tree's depth. The driver stays
# where it is routed, so that the repair stage holds it in place as it holds
# every unchanged cell; the twin is new and is legalised.
#
# Uses block, clock_bound, clock_resize and eco_extra_nets from
# flow/common/eco_repair.tcl, and clock_register_slew and
# clock_resize_larger from flow/common/clock_resize.tcl.

proc late_clock_split {block limit_ps} {
    set twins {}
    set nets {}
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
        if {$worst <= $limit_ps} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "late_clock_split: [[$iterm getInst] getName] on [$net getName] has no pin shape"
                }
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] < 4} {
            puts [format "late_clock_split: %s has %d loads at %.1f ps, too few to split" [$net getName] [llength $loads] $worst]
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        set second [lrange $loads $half end]

        set index 0
        while {[$block findInst [$driver getName]_late$index] ne "NULL"} {
            incr index
        }
        set name [$driver getName]_late$index
        set twin [odb::dbInst_create $block [$driver getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        set input_net [[$driver findITerm A] getNet]
        [$twin findITerm A] connect $input_net
        [$twin findITerm Y] connect $twin_net
        foreach load $second {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $twin_net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $second {lindex $load 1}]] / double([llength $second]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $second {lindex $load 2}]] / double([llength $second]))}]
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        lappend twins $twin
        lappend nets $net $twin_net $input_net
        puts [format "late_clock_split: %s split, %d and %d loads, register clock slew %.1f ps at WC" [$net getName] \
            $half [llength $second] $worst]
    }
    return [list $twins $nets]
}

if {$clock_resize} {
    lassign [late_clock_split $block $clock_bound] late_twins late_split_nets
    lappend eco_extra_nets {*}$late_split_nets
    puts "late_clock_split: [llength $late_twins] clock nets split"
}
