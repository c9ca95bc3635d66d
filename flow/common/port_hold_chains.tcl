# Hold delay at the data ports
#
# Port budgets count from a register's clock pin at the mean arrival, and
# the timer gives no common-path credit between that pin and the register
# that captures or launches the port's data. The 5% derates, early and late,
# therefore take about a tenth of the insertion delay from every port path's
# hold: at the top, scan_in[21] read -75.2 ps at WC with a register mean of
# 634 ps. The repair fixed such paths one endpoint at a time, with thousands
# of buffers, and stopped improving on nets that a port drives. Each port that is short
# of the hold margin gets one chain of buffers beside its pin instead, shared
# by all its loads, as long as setup keeps the margin too.

proc port_hold_slacks {port} {
    return [list [get_property $port slack_min] [get_property $port slack_max]]
}

# Puts count buffers between the port's net and every instance pin on it.
proc port_hold_chain {port count cell prefix} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm [get_full_name $port]]
    set port_net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    set loads [$port_net getITerms]
    set net $port_net
    set names {}
    for {set stage 0} {$stage < $count} {incr stage} {
        set name ${prefix}_$stage
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${name}_net]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $next
        set net $next
        lappend names $name
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
    } else {
        # An output's chain ends at the port alone, so the driver's other
        # loads keep their timing.
        $bterm disconnect
        $bterm connect $net
    }
    return $names
}

# A second pass lengthens the chains that the first left short.
proc port_hold_chains {ports margin cell stage_delay} {
    set chains {}
    set added 0
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach port $ports {
            set name [get_full_name $port]
            lassign [port_hold_slacks $port] hold setup
            if {$hold >= $margin} {
                continue
            }
            # An unconstrained setup reads as a huge slack, so the count is
            # taken in floating point before it becomes an integer.
            set need [expr {ceil(($margin - $hold) / $stage_delay)}]
            set room [expr {floor(($setup - $margin) / $stage_delay)}]
            set count [expr {int(max(0.0, min($need, $room)))}]
            if {!$count} {
                puts [format "port_hold: %s hold %.1f ps, setup %.1f ps leaves no room" $name $hold $setup]
                continue
            }
            set names [port_hold_chain $port $count $cell port_hold_[regsub -all {[][]} $name _]_$pass]
            dict lappend chains $name {*}$names
            incr added $count
        }
        detailed_placement
        estimate_parasitics -placement
    }
    set short 0
    set worst 1e9
    foreach port $ports {
        set hold [lindex [port_hold_slacks $port] 0]
        set worst [expr {min($worst, $hold)}]
        if {$hold < $margin} {
            incr short
        }
    }
    puts [format "port_hold: %d buffers on %d ports, %d ports still under %.1f ps, worst port hold %.1f ps" \
        $added [dict size $chains] $short $margin $worst]
    return $chains
}
