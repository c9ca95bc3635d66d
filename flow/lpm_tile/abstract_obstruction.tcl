# Whole-tile obstruction in the tile's LEF
#
# The abstract's obstruction covers the box of the shapes it finds, which grew
# when the tile was routed again, and the top had already routed through the
# difference. Every routing layer of the tile is obstructed over the whole
# outline here, with the pin shapes cut out, so that no later change inside
# the tile can open a gap for the top's wires.

proc tile_obstruction_rects {die pins} {
    lassign $die die_left die_bottom die_right die_top
    set edges [list $die_bottom $die_top]
    foreach pin $pins {
        lassign $pin left bottom right top
        lappend edges $bottom $top
    }
    set edges [lsort -unique -integer $edges]
    set rects {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set bottom [lindex $edges $index]
        set top [lindex $edges [expr {$index + 1}]]
        set cuts {}
        foreach pin $pins {
            lassign $pin pin_left pin_bottom pin_right pin_top
            if {$pin_bottom <= $bottom && $pin_top >= $top} {
                lappend cuts [list $pin_left $pin_right]
            }
        }
        set x $die_left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_left cut_right
            if {$cut_left > $x} {
                lappend rects [list $x $bottom $cut_left $top]
            }
            set x [expr {max($x, $cut_right)}]
        }
        if {$x < $die_right} {
            lappend rects [list $x $bottom $die_right $top]
        }
    }

    # Slabs with the same span are merged upward.
    set merged {}
    foreach rect [lsort -integer -index 1 $rects] {
        lassign $rect left bottom right top
        set key $left,$right
        if {[dict exists $merged $key] && [lindex [dict get $merged $key] end 3] == $bottom} {
            set open [dict get $merged $key]
            lset open end 3 $top
            dict set merged $key $open
        } else {
            dict lappend merged $key $rect
        }
    }
    set result {}
    dict for {key list} $merged {
        lappend result {*}$list
    }
    return $result
}

proc tile_full_obstruction {lef_file layers} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    # Pin shapes by layer, signal and supply alike
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                dict lappend pins $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach layer [dict keys $pins] {
        if {$layer ni $layers} {
            error "abstract_obstruction: pins on $layer, outside the tile's layers $layers"
        }
    }

    set text ""
    foreach layer $layers {
        set layer_pins {}
        if {[dict exists $pins $layer]} {
            set layer_pins [dict get $pins $layer]
        }
        append text "    LAYER $layer ;\n"
        foreach rect [tile_obstruction_rects $die_box $layer_pins] {
            lassign $rect left bottom right top
            append text [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
                [expr {double($left) / $units}] [expr {double($bottom) / $units}] \
                [expr {double($right) / $units}] [expr {double($top) / $units}]]
        }
    }

    # The abstract's own obstruction is replaced on the routing layers. Its
    # implant layers are kept, each over the whole outline, since their
    # extent follows the fill cells and would make the views of the placed
    # and the routed tile differ.
    lassign $die_box die_left die_bottom die_right die_top
    set die_rect [format "      RECT %.3f %.3f %.3f %.3f ;" \
        [expr {double($die_left) / $units}] [expr {double($die_bottom) / $units}] \
        [expr {double($die_right) / $units}] [expr {double($die_top) / $units}]]
    set stream [open $lef_file r]
    set lines [split [read $stream] "\n"]
    close $stream
    set output {}
    set in_obstruction 0
    set kept_layer 0
    set replaced 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {!$in_obstruction && [lindex $words 0] eq "OBS"} {
            set in_obstruction 1
            lappend output $line
            continue
        }
        if {$in_obstruction} {
            if {[lindex $words 0] eq "END"} {
                append_lines output $text
                set in_obstruction 0
                set replaced 1
                lappend output $line
            } elseif {[lindex $words 0] eq "LAYER"} {
                set kept_layer [expr {[lindex $words 1] ni $layers}]
                if {$kept_layer} {
                    lappend output $line $die_rect
                }
            } elseif {$kept_layer && [lindex $words 0] ne "RECT"} {
                lappend output $line
            }
            continue
        }
        lappend output $line
    }
    if {!$replaced} {
        error "abstract_obstruction: no OBS section in $lef_file"
    }
    set stream [open $lef_file w]
    puts -nonewline $stream [join $output "\n"]
    close $stream
    utl::info FLW 940 "abstract_obstruction: whole-tile obstruction on $layers in $lef_file"
}

proc append_lines {list_name text} {
    upvar $list_name list
    foreach line [split [string trimright $text "\n"] "\n"] {
        lappend list $line
    }
}
