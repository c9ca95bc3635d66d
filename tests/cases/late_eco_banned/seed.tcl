# One instance each of a half-drive XOR2, a half-drive XNOR2 and an SLVT
# scan flop, swapped into a copy of the ECO's database

read_db $::env(LATE_CASE_IN)
set swaps {
    XOR2x2_ASAP7_75t_L XOR2xp5_ASAP7_75t_L
    XNOR2x2_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L
    SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
}
foreach {from to} $swaps {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            $inst swapMaster [[ord::get_db] findMaster $to]
            set found 1
            break
        }
    }
    if {!$found} {
        error "late_eco_banned: no $from in $::env(LATE_CASE_IN)"
    }
}
write_db $::env(LATE_CASE_OUT)
