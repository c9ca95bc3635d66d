# Scan enable tree

# The scan enable reaches every scan flop and clock gate of a level (about
# 4,000 pins in a tile, ten thousand at the top). Left as one net, the
# placer's buffering chained it or stopped on it (RSZ-2008) at the top, and
# the tile's flow, which holds it constant, never buffered it at all. It is
# split here into a tree of 32-way buffers, with loads grouped by name, which
# keeps a module's flops together. Placement then puts each buffer among its
# loads. A net must not share its buffer's name: a netlist written from the
# database would then declare one name twice, which Yosys refuses.
set fanout 32
set block [ord::get_db_block]
set root_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend sinks [list [[$pin getInst] getName] $pin]
    }
}
set sinks [lmap item [lsort -dictionary -index 0 $sinks] {lindex $item 1}]
set sink_count [llength $sinks]

set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set inputs {}
    for {set start 0} {$start < [llength $sinks]} {incr start $fanout} {
        set name "scan_en_tree_${level}_[expr {$start / $fanout}]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        foreach pin [lrange $sinks $start [expr {$start + $fanout - 1}]] {
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm A] connect $root_net
        lappend inputs [$buffer findITerm A]
        incr buffers
    }
    set sinks $inputs
    incr level
}
utl::info FLW 964 "scan: scan_en to $sink_count pins through $buffers buffers in $level levels"
