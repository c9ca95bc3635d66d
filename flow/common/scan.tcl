# Full-scan insertion by odb, for both levels

# The kit's scan flop of the same drive and Vt, or "" for a cell that is no plain flop
proc scan_twin {master_name} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
        return ""
    }
    return "SDFHx${drive}_ASAP7_75t_$vt"
}

# Swap every plain flop for its scan twin and tie its scan enable.
# Instances named in skip stay as they are (synchronizers).
proc scan_swap_flops {enable_port {skip {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        if {$name in $skip} {
            continue
        }

        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            utl::error FLW 901 "scan flop $twin is not in the loaded libraries"
        }

        # The scan flop has two more pins, so it replaces the flop under the same name.
        set connections {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$pin getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            utl::error FLW 902 "could not replace $name by $twin"
        }
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }

    set left {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && [$inst getName] ni $skip} {
            lappend left "[$inst getName] ($master)"
        }
    }
    if {[llength $left]} {
        utl::error FLW 903 "flops without a scan twin: [lrange $left 0 9]"
    }
    utl::info FLW 904 "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Point the test enable of every clock gate at the scan enable
proc scan_enable_clock_gates {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set gates 0
    set rewired 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $enable_net} {
            $pin disconnect
            $pin connect $enable_net
            incr rewired
        }
    }
    utl::info FLW 905 "scan: $gates clock gates, $rewired test enables rewired to $enable_port"
}

# The scan flops in chain order. Flops on one clock branch (behind one clock
# gate, or on the ungated tree) stay together, so that few shift paths cross
# between branches, whose skew would need hold buffers. Branches follow each
# other from west to east by their centres. Within a branch the order runs
# through columns of the given width, north in even columns and south in odd.
proc scan_order {column_um} {
    set block [ord::get_db_block]
    set column [expr {round($column_um * [$block getDbUnitsPerMicron])}]
    set branches {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }

    set centred {}
    dict for {branch members} $branches {
        set x 0.0
        set y 0.0
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $members]
        lappend centred [list [expr {$x / $count}] [expr {$y / $count}] $branch]
    }

    set ordered {}
    foreach item [lsort -real -index 0 [lsort -real -index 1 $centred]] {
        set keyed {}
        foreach inst [dict get $branches [lindex $item 2]] {
            lassign [$inst getLocation] x y
            set index [expr {$x / $column}]
            set along [expr {$index % 2 ? -$y : $y}]
            lappend keyed [list $index $along $x $inst]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
            lappend ordered [lindex $entry 3]
        }
    }
    utl::info FLW 912 "scan: [llength $ordered] flops on [dict size $branches] clock branches"
    return $ordered
}

# The net of a port, made if synthesis left the port unconnected
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 906 "port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The output pin that drives a net, or ""
proc scan_net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Drive a scan output from a flop in place of the tie cell that held it low in
# the RTL. The port buffer, if placement added one, is kept and fed from the flop.
proc scan_drive_output {port flop buffer_master} {
    set block [ord::get_db_block]
    set port_net [scan_port_net $port]
    set output [$flop findITerm QN]
    set flop_net [$output getNet]
    if {$flop_net eq "NULL"} {
        set flop_net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
        $output connect $flop_net
    }

    set driver [scan_net_driver $port_net]
    if {$driver eq ""} {
        utl::error FLW 909 "$port has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
        set tie $driver_inst
        # A bus bit's brackets in an instance name read as a bit select in
        # the netlist and the SPEF, so they become underscores.
        regsub -all {[][]} "scan_out_buffer_$port" _ buffer_name
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $buffer_name]
        $buffer setLocation {*}[$flop getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $flop_net
        $driver disconnect
        [$buffer findITerm Y] connect $port_net
    } else {
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            utl::error FLW 910 "$port is driven by [$driver_inst getName], which is no port buffer"
        }
        set tie_net [$input getNet]
        set tie_pin [scan_net_driver $tie_net]
        if {$tie_pin eq "" || ![string match TIE* [[[$tie_pin getInst] getMaster] getName]]} {
            utl::error FLW 911 "$port is driven by logic, not by a tie cell"
        }
        set tie [$tie_pin getInst]
        $input disconnect
        $input connect $flop_net
        if {[llength [$tie_net getITerms]] == 1} {
            $tie_pin disconnect
            odb::dbNet_destroy $tie_net
        }
    }
    set used 0
    foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
    }
}

# Stitch the scan flops into chains of equal length, in placement order
proc scan_stitch {in_ports out_ports column_um buffer_master} {
    set block [ord::get_db_block]
    set flops [scan_order $column_um]
    set chains [llength $in_ports]
    set total [llength $flops]
    if {$total < $chains} {
        utl::error FLW 907 "only $total scan flops for $chains chains"
    }

    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set members [lrange $flops $start [expr {$end - 1}]]

        set previous [scan_port_net [lindex $in_ports $chain]]
        foreach flop $members {
            set pin [$flop findITerm SI]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
                [$flop findITerm QN] connect $previous
            }
        }
        scan_drive_output [lindex $out_ports $chain] [lindex $members end] $buffer_master
        utl::info FLW 908 "scan: chain $chain, [llength $members] flops, [lindex $in_ports $chain] to [lindex $out_ports $chain]"
        set start $end
    }
}
