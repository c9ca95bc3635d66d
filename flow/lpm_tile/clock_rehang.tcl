# Registers that the tree builder hung on its own trunk nets, moved to leaf
# nets. Sourced by the tree stage (flow/lpm_tile/cts_timing.tcl), and by the
# repair stage (flow/lpm_tile/eco_edits.tcl) for a database built before the
# tree stage did it.
#
# The tree builder hung three registers on nets that drive the tree's own
# buffers (clknet_2_1_0_clk_regs spans 108 by 65 um), where sign-off read
# clock slew of 75 to 97 ps at TT against 60 ps (signoff_tile_6). Each such
# register moves to the nearest leaf net below the same
# trunk net: a net driven by a buffer of that subtree whose loads are all
# registers. Its clock then comes through as many buffers as its
# neighbours', and the repair that follows times it there.
proc clock_rehang_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match CKINV* $name]
                  || [string match INV* $name] || [string match ICG* $name]}]
}
# Leaf nets reached from the given buffers through buffers only (no gate,
# no inverter), whose loads are all registers, none a macro, besides the
# tree builder's dummy loads (an inverter whose output is open).
proc clock_rehang_leaves {buffers} {
    set leaves {}
    set queue $buffers
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set out [$inst getFirstOutput]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        set next {}
        set registers 0
        set macros 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_out [$load getFirstOutput]
            if {[clock_rehang_cell $load] && ($load_out eq "NULL" || [$load_out getNet] eq "NULL")} {
                # a dummy load that the tree builder added for balance
                continue
            } elseif {[clock_rehang_cell $load]} {
                lappend next $load
            } elseif {[[$load getMaster] isBlock]} {
                incr macros
            } else {
                incr registers
            }
        }
        if {[llength $next]} {
            lappend queue {*}$next
        } elseif {$registers > 0 && $macros == 0} {
            lappend leaves $out
        }
    }
    return $leaves
}
proc tile_rehang_trunk_registers {block} {
    set touched {}
    set rehung 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set buffers {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[clock_rehang_cell $inst]} {
                lappend buffers $inst
            } elseif {![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
        if {[llength $buffers] < 2 || ![llength $registers]} {
            continue
        }
        set leaves [clock_rehang_leaves $buffers]
        if {![llength $leaves]} {
            error "clock_rehang: [$net getName] drives registers and buffers, and no leaf net lies below it"
        }
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            foreach out $leaves {
                lassign [[$out getInst] getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $out]
                }
            }
            set leaf_net [[lindex $best 1] getNet]
            $iterm disconnect
            $iterm connect $leaf_net
            lappend touched $net $leaf_net
            incr rehung
            puts [format "clock_rehang: %s from %s to %s (driver %.1f um away)" \
                [[$iterm getInst] getName] [$net getName] [$leaf_net getName] \
                [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
        }
    }
    puts "clock_rehang: $rehung registers moved from trunk nets to leaf nets"
    return $touched
}
