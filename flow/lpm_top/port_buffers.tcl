# Port buffers at their pins (sourced by flow/lpm_top/global_place_post.tcl)
#
# Global placement follows wire length alone, and a port buffer's two nets
# give the same length wherever it stands on the line from its pin to its
# logic. The register port's output buffers stood up to 290 um from their
# pins, next to the register block (third build, 3_place.odb). The resizer
# buffers long nets inside the block but left the nets from those buffers to
# their output ports as they were: global route read 390 to 858 ps of slew at
# SS on reg_ack and all 32 reg_rdata pins after its repair, against the
# 320 ps limit (runs/top_port_buffers.rst). A port buffer is therefore moved
# to the core's edge next to its pin when it stands more than 20 um from it.
# The long net is then the one inside the block, which the resizer buffers
# in the next step (3_4_place_resized), and the detailed placer legalizes
# the moved buffers.
#
# Port buffers are the cells that the flow's buffer_ports names input* and
# output*, alone on their port's net.

proc move_port_buffers {block max_distance_um} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set max_distance [expr {round($max_distance_um * $dbu)}]
    set moved 0
    set checked 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            continue
        }
        incr checked
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        if {!$found} {
            utl::error FLW 973 "port_buffers: port [$bterm getName] has no placed pin"
        }
        set master [$inst getMaster]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lassign [$inst getLocation] old_x old_y
        if {abs($old_x - $x) + abs($old_y - $y) > $max_distance} {
            $inst setLocation $x $y
            incr moved
        }
    }
    if {!$checked} {
        utl::error FLW 974 "port_buffers: no port buffer found (input* or output* alone on a port net)"
    }
    puts "port_buffers: $moved of $checked port buffers moved to their pins"
    return $moved
}

move_port_buffers [ord::get_db_block] 20.0
