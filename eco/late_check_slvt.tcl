# SLVT share of the late kit's ECO
#
# LATE_ECO_DB is the ECO's final database. Standard cells are counted
# without fill, decap, taps and end caps, as for the other targets, and at
# most 25% of them may be SLVT. Ends with PASS or FAIL.

if {![info exists ::env(LATE_ECO_DB)] || ![file exists $::env(LATE_ECO_DB)]} {
    puts "late_slvt: FAIL no database in LATE_ECO_DB"
    exit 1
}
read_db $::env(LATE_ECO_DB)

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    puts "late_slvt: FAIL no standard cell in $::env(LATE_ECO_DB)"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "late_slvt: %d of %d standard cells SLVT (%.2f%%)" $slvt $cells $share]
if {$share > 25.0} {
    puts "late_slvt: FAIL SLVT share above 25%"
    exit 1
}
puts "late_slvt: PASS"
