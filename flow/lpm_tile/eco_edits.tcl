# The tile's own constraints and edits in its repair stage (ECO_EDIT_TCL),
# sourced by flow/common/eco_repair.tcl inside the incremental global route,
# before any repair. Uses block, clock_resize and eco_extra_nets from there.

# scan_en's hold
# The flow's constraints cut scan_en's paths (flow branch of
# constraints/lpm_tile_func.sdc), so that no repair times scan_en at the
# functional clock. Sign-off's shift mode checks their hold, and read -38.1 ps
# at SS on 11 SE pins before this stage (signoff_tile_6). Here the cut is
# taken off and scan_en gets the shift mode's minimum input delay (none,
# from the clock's mean arrival), so that hold repair sees those paths as
# shift does. Hold does not depend on the period. scan_en has no maximum
# delay here, so its setup stays untimed at 1 GHz; shift times it at 100 MHz.
unset_path_exceptions -from [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# Registers on the tree's trunk
# The tree builder hung three registers on nets that drive the tree's own
# buffers (clknet_2_1_0_clk_regs spans 108 by 65 um), where sign-off read
# clock slew of 75 to 97 ps at TT against 60 ps (signoff_tile_6). In the
# first pass each such register moves to the nearest leaf net below the same
# trunk net: a net driven by a buffer of that subtree whose loads are all
# registers. Its clock then comes through as many buffers as its
# neighbours', and the repair that follows times it there.
proc eco_clock_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match CKINV* $name]
                  || [string match INV* $name] || [string match ICG* $name]}]
}
# Leaf nets reached from the given buffers through buffers only (no gate,
# no inverter), whose loads are all registers, none a macro, besides the
# tree builder's dummy loads (an inverter whose output is open).
proc eco_leaf_nets_below {buffers} {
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
            if {[eco_clock_cell $load] && ($load_out eq "NULL" || [$load_out getNet] eq "NULL")} {
                # a dummy load that the tree builder added for balance
                continue
            } elseif {[eco_clock_cell $load]} {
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
if {$clock_resize} {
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
            if {[eco_clock_cell $inst]} {
                lappend buffers $inst
            } elseif {![[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
        if {[llength $buffers] < 2 || ![llength $registers]} {
            continue
        }
        set leaves [eco_leaf_nets_below $buffers]
        if {![llength $leaves]} {
            error "eco: [$net getName] drives registers and buffers, and no leaf net lies below it"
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
            lappend eco_extra_nets $net $leaf_net
            incr rehung
            puts [format "eco: %s from %s to %s (driver %.1f um away)" \
                [[$iterm getInst] getName] [$net getName] [$leaf_net getName] \
                [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
        }
    }
    puts "eco: $rehung registers moved from trunk nets to leaf nets"
}
