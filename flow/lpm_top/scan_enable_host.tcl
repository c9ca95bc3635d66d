# Scan enable of the reg_clk registers
# Sign-off times scan_en into the reg_clk registers as a crossing from clk:
# within 1 ns of the clk edge, 400 ps of it outside (constraints/lpm_top_shift.sdc).
# Through the shared tree the path took 1,165 ps at SS (handoff_top_1). Their
# enable pins are therefore taken off scan_en before the shared tree is built,
# and get a tree of their own from the port afterwards.

proc clock_root_port {inst} {
    set block [ord::get_db_block]
    for {set depth 0} {$depth < 8} {incr depth} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$inst findITerm A]
        }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            return ""
        }
        set net [$clock_pin getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
    }
    return ""
}

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set host_net [odb::dbNet_create $block scan_en_host]
set host_pins 0
foreach pin [$enable_net getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    if {[clock_root_port [$pin getInst]] eq "reg_clk"} {
        $pin disconnect
        $pin connect $host_net
        incr host_pins
    }
}
if {$host_pins == 0} {
    error "scan: no scan enable pin is clocked from reg_clk"
}
source flow/common/scan_enable_tree.tcl

# Host branch, 32 loads a buffer
set sinks [lsort -dictionary [lmap pin [$host_net getITerms] {list [[$pin getInst] getName] $pin}]]
set sinks [lmap item $sinks {lindex $item 1}]
set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set level 0
set buffers 0
while {[llength $sinks] > 1} {
    set inputs {}
    for {set start 0} {$start < [llength $sinks]} {incr start 32} {
        set name "scan_en_host_${level}_[expr {$start / 32}]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        foreach pin [lrange $sinks $start [expr {$start + 31}]] {
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm A] connect $host_net
        lappend inputs [$buffer findITerm A]
        incr buffers
    }
    set sinks $inputs
    incr level
    if {[llength $sinks] <= 32} {
        break
    }
}
foreach pin [$host_net getITerms] {
    $pin disconnect
    $pin connect $enable_net
}
odb::dbNet_destroy $host_net
utl::info FLW 965 "scan: scan_en to $host_pins reg_clk pins through $buffers buffers of their own"
