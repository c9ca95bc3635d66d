# A copy of the ECO's database with LVT logic cells swapped to their SLVT
# twins until 30% of the standard cells are SLVT

read_db $::env(LATE_CASE_IN)
set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lappend cells $inst
    incr slvt [string match *_ASAP7_75t_SL [$master getName]]
}
foreach inst $cells {
    if {$slvt >= 0.30 * [llength $cells]} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_L$} $name -> stem] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
        continue
    }
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
write_db $::env(LATE_CASE_OUT)
