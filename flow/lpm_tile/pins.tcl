# Signal pins near the southeast corner. The lane bits run west along the south
# edge and the rest north along the east edge, at fixed offsets from the
# corner, so that mirrored copies of the tile meet at the same offsets. The
# lane bits of the tile's own (valid, bank, row) sit on the south edge with
# the broadcast bits, which moves their nets from the north channel to the
# west one, the less loaded (R5).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $units}]
set die_bottom [expr {double([$die yMin]) / $units}]

# Port bits in order, bus by bus and bit by bit
proc tile_pins {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
                if {$bus eq $pattern} {
                    lappend found [list $bit $name]
                }
            } elseif {$name eq $pattern} {
                lappend found [list 0 $name]
            }
        }
        if {![llength $found]} {
            utl::error FLW 940 "no port $pattern"
        }
        foreach item [lsort -integer -index 0 $found] {
            lappend names [lindex $item 1]
        }
    }
    return $names
}

set south_pins [tile_pins {probe_word probe_ctx probe_valid probe_bank probe_row}]
set east_pins [tile_pins {
    clk rst_n
    resp_valid resp_ctx resp_hit resp_bm_valid resp_bm_index resp_bm_len resp_perr
    cfg_valid cfg_op cfg_bank cfg_row cfg_way cfg_word cfg_wdata cfg_ack cfg_busy cfg_rdata
    scan_en scan_in scan_out
}]

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set placed [expr {[llength $south_pins] + [llength $east_pins]}]
if {$placed != $signals} {
    utl::error FLW 941 "$placed pins placed of $signals signal ports"
}

# Four tracks between pins, 3 um clear of the corner
set corner_um 3.0
set track_um 0.048
set pitch_tracks 4

# South edge on M5, from the corner westward
set track [expr {int(floor(($die_right - $corner_um - 0.012) / $track_um))}]
foreach name $south_pins {
    set x [expr {0.012 + $track * $track_um}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.240} -force_to_die_boundary
    incr track -$pitch_tracks
}
set south_span [expr {$die_right - (0.012 + ($track + $pitch_tracks) * $track_um)}]

# East edge on M4, from the corner northward
set track [expr {int(ceil(($die_bottom + $corner_um - 0.012) / $track_um))}]
foreach name $east_pins {
    set y [expr {0.012 + $track * $track_um}]
    place_pin -pin_name $name -layer M4 -location [list $die_right $y] -pin_size {0.240 0.024} -force_to_die_boundary
    incr track $pitch_tracks
}
set east_span [expr {(0.012 + ($track - $pitch_tracks) * $track_um) - $die_bottom}]

utl::info FLW 942 [format "pins: %d on the south edge within %.1f um of the corner, %d on the east edge within %.1f um" \
    [llength $south_pins] $south_span [llength $east_pins] $east_span]
