# Top scan chains, stitched by location after global placement

source flow/common/scan.tcl

# Clock port of a flop, through the clock gates and buffers ahead of it
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_net_driver $net]
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    utl::error FLW 961 "scan flop [$inst getName] has a clock from no port"
}

# Chains 16 to 22 take the clk registers and chain 23 the reg_clk registers,
# so no chain crosses between the two domains.
set domains {clk {16 17 18 19 20 21 22} reg_clk {23}}
set ordered [scan_order 12.0]
set block [ord::get_db_block]
dict for {clock chains} $domains {
    set flops {}
    foreach inst $ordered {
        if {[clock_port $inst] eq $clock} {
            lappend flops $inst
        }
    }
    set count [llength $chains]
    set total [llength $flops]
    if {$total < $count} {
        utl::error FLW 962 "only $total scan flops on $clock for $count chains"
    }
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set end [expr {($index + 1) * $total / $count}]
        set members [lrange $flops $start [expr {$end - 1}]]
        set previous [scan_port_net "scan_in\[$chain\]"]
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
        scan_drive_output "scan_out\[$chain\]" [lindex $members end] BUFx2_ASAP7_75t_L
        utl::info FLW 963 "scan: chain $chain on $clock, [llength $members] flops"
        set start $end
    }
}
