# One instance each of a two-input XOR, a two-input XNOR and a flip-flop,
# swapped in a copy of the ECO's database to the half-drive XOR2, the
# half-drive XNOR2 and the flip-flop's SLVT twin. Any drive serves, since
# the top need not hold the cells that the tile's case names.

read_db $::env(LATE_CASE_IN)
set swaps {
    {^XOR2x[0-9]+_ASAP7_75t_(L|SL)$} XOR2xp5_ASAP7_75t_%s
    {^XNOR2x[0-9]+_ASAP7_75t_(L|SL)$} XNOR2xp5_ASAP7_75t_%s
    {^((?:SDF|DFF)[A-Za-z0-9]*_ASAP7_75t)_L$} %s_SL
}
foreach {pattern banned} $swaps {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [[$inst getMaster] getName] -> part]} {
            continue
        }
        set master [[ord::get_db] findMaster [format $banned $part]]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "late_top_banned: no cell matching $pattern in $::env(LATE_CASE_IN) takes its banned twin"
    }
}
write_db $::env(LATE_CASE_OUT)
