# Placement of the late kit's ECO against the frozen tile
#
# LATE_FROZEN_DB is the frozen final database and LATE_ECO_DB the ECO's.
# Standard cells are counted without fill, decap, taps and end caps. At
# least 90% of the frozen ones must keep name, place and orientation, and
# macros, ports, die and core must not move. Ends with PASS or FAIL.

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "late_place: FAIL $text"
}

proc load_block {variable} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "late_place: FAIL no database in $variable"
        puts "late_place: FAIL"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($variable)
    return [[$db getChip] getBlock]
}
set frozen [load_block LATE_FROZEN_DB]
set eco [load_block LATE_ECO_DB]

proc box_text {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline
foreach area {Die Core} {
    set before [box_text [$frozen get${area}Area]]
    set after [box_text [$eco get${area}Area]]
    if {$before ne $after} {
        fail "[string tolower $area] area $before is $after"
    }
}

# Ports, with every shape of every pin
proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_text $box]]
        }
    }
    return [lsort $shapes]
}
set ports 0
foreach bterm [$frozen getBTerms] {
    incr ports
    set other [$eco findBTerm [$bterm getName]]
    if {$other eq "NULL"} {
        fail "port [$bterm getName] removed"
    } elseif {[pin_shapes $bterm] ne [pin_shapes $other]} {
        fail "port [$bterm getName] moved or reshaped"
    }
}
if {[llength [$eco getBTerms]] != $ports} {
    fail "[llength [$eco getBTerms]] ports for the frozen $ports"
}
if {!$ports} {
    fail "no port in the frozen database"
}

# Macros and standard cells
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
proc place_of {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient]]
}
set macros 0
set cells 0
set kept 0
set moved 0
set removed 0
foreach inst [$frozen getInsts] {
    set master [$inst getMaster]
    set other [$eco findInst [$inst getName]]
    if {[$master isBlock]} {
        incr macros
        if {$other eq "NULL" || [[$other getMaster] getName] ne [$master getName] || [place_of $other] ne [place_of $inst]} {
            fail "macro [$inst getName] moved, changed or removed"
        }
        continue
    }
    if {[$master getType] in $physical_types} {
        continue
    }
    incr cells
    if {$other eq "NULL"} {
        incr removed
    } elseif {[place_of $other] ne [place_of $inst]} {
        incr moved
    } else {
        incr kept
    }
}
if {!$macros} {
    fail "no macro in the frozen database"
}
if {!$cells} {
    fail "no standard cell in the frozen database"
} else {
    set share [expr {100.0 * $kept / $cells}]
    puts [format "late_place: %d of %d standard cells in place (%.2f%%), %d moved, %d removed, %d macros, %d ports" \
        $kept $cells $share $moved $removed $macros $ports]
    if {$share < 90.0} {
        fail [format "%.2f%% of standard cells in place, below 90%%" $share]
    }
}

if {[llength $failures]} {
    puts "late_place: FAIL"
    exit 1
}
puts "late_place: PASS"
