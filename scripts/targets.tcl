# Targets of the specification that sign-off leaves to the project

source $::env(SCRIPTS_DIR)/util.tcl

set level $::env(DESIGN_NAME)
set figures {}

# Each figure is one record: level, name, value, unit, verdict and what it is
# held to. A verdict is ok, FAIL or info.
proc figure {name value unit verdict {limit ""}} {
    global level figures
    lappend figures [list $level $name $value $unit $verdict $limit]
    puts [format "targets: %-4s %s %s %s%s%s" $verdict $level $name $value \
        [expr {$unit eq "" ? "" : " $unit"}] [expr {$limit eq "" ? "" : " ($limit)"}]]
}

proc judge {name value unit passed limit} {
    figure $name $value $unit [expr {$passed ? "ok" : "FAIL"}] $limit
}

# What keeps a figure from being measured ends the run.
proc stop {what} {
    global level
    puts "targets: FAIL $level $what"
    puts "TARGETS FAIL"
    exit 1
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc write_figures {path records} {
    set stream [open $path w]
    puts $stream "# level\tfigure\tvalue\tunit\tverdict\tlimit, from scripts/targets.tcl"
    foreach record $records {
        puts $stream [join $record "\t"]
    }
    close $stream
}

# Database
set database $::env(TARGETS_ODB)
if {![file exists $database]} {
    stop "no database $database"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$database holds no $level"
}
figure database $database "" info

# Parasitics
# The final database is timed with the SPEF that the flow wrote beside it.
# A database without one, from an earlier stage, gets placement estimates.
source $::env(SET_RC_TCL)
set spef "[file rootname $database].spef"
if {[file exists $spef]} {
    read_spef $spef
    figure parasitics [file tail $spef] "" info
} else {
    estimate_parasitics -placement
    figure parasitics placement_estimate "" info
}

# Standard cells and SLVT share
# Fill, decap, taps and end caps are left out, as the placement figures of
# sign-off leave them out.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
if {$cells == 0} {
    stop "no standard cells in $database"
}
figure cells $cells cells info
figure slvt_cells $slvt_cells cells info
set share [expr {100.0 * $slvt_cells / $cells}]
judge slvt_share [format %.2f $share] % [expr {$share <= 25.0}] "at most 25"

# Clock arrivals
# The functional constraints are read with scan_en held low and every clock
# propagated, as sign-off reads them. An arrival is the mean of the early and
# late arrival of a register's active edge, as the port budgets take it.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $latencies]} {
    stop "no register is clocked"
}
set register_clock {}
set arrival {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        set name [get_full_name [$pin instance]]
        dict set register_clock $name $clock
        dict set arrival $name $corners
    }
}
set corners [lsort -unique [concat {*}[lmap {name corners} $arrival {dict keys $corners}]]]

# Minimum, mean and maximum of the arrivals at some registers, in seconds
proc spread {names corner} {
    global arrival
    set times [lmap name $names {dict get $arrival $name $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $low $mean $high]
}

proc arrival_figures {prefix names mean_name {note ""}} {
    global corners
    foreach corner $corners {
        lassign [spread $names $corner] low mean high
        figure $prefix.$corner.min [ps $low] ps info
        figure $prefix.$corner.$mean_name [ps $mean] ps info
        figure $prefix.$corner.max [ps $high] ps info
        figure $prefix.$corner.skew [ps [expr {$high - $low}]] ps info $note
    }
}

# Insertion delay and skew of each clock over all its registers
dict for {clock pins} $latencies {
    set names [lmap pin [dict keys $pins] {get_full_name [$pin instance]}]
    figure clock.$clock.registers [llength $names] registers info
    arrival_figures clock.$clock $names insertion
}

# Registers on port paths
# A register belongs to an interface when one of the interface's inputs
# reaches a data pin of it, or its output reaches one of the interface's
# outputs.
proc port_registers {inputs outputs} {
    global register_clock
    set names {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $register_clock $name]} {
                dict set names $name 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $register_clock $name]} {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

if {$level eq "lpm_tile"} {
    set interfaces [list \
        lane [list [get_ports {probe_*}] {}] \
        response [list {} [get_ports {resp_*}]]]
} else {
    set interfaces [list \
        key [list [get_ports {key_valid key_tag* key_vrf* key_addr*}] [get_ports key_ready]] \
        result [list [get_ports res_ready] [get_ports {res_valid res_tag* res_hit res_len* res_nexthop*}]] \
        register [list [get_ports {reg_req reg_write reg_addr* reg_wdata*}] [get_ports {reg_ack reg_rdata*}]] \
        lane [list {} [get_pins {u_tile_*/probe_*}]] \
        response [list [get_pins {u_tile_*/resp_*}] {}]]
}
foreach {interface ports} $interfaces {
    set names [port_registers {*}$ports]
    if {![llength $names]} {
        stop "no register on the $interface interface"
    }
    set clocks [lsort -unique [lmap name $names {dict get $register_clock $name}]]
    figure port.$interface.registers [llength $names] "registers on $clocks" info
    arrival_figures port.$interface $names mean "within the level, which sign-off judges"
    set interface_registers($interface) $names
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set first_row [lindex [$block getRows] 0]
if {$first_row eq ""} {
    stop "no rows in $database"
}
set site_width [um [[$first_row getSite] getWidth]]
set row_height [um [[$first_row getSite] getHeight]]
set rectangle [[$block getDieAreaPolygon] isRect]
figure outline.width [format %.3f $width] um info
figure outline.height [format %.3f $height] um info

if {$level eq "lpm_tile"} {
    judge outline.rectangle [expr {$rectangle ? "yes" : "no"}] "" $rectangle "a rectangle"
    write_figures $::env(TARGETS_FIGURES) $figures
    exit 0
}

# The top's die is the bounding box of the outline, and the notch is its
# placement blockage at the northeast corner.
if {!$rectangle} {
    stop "the die is a polygon, and the notch is read only as a blockage of a rectangular die"
}

set ratio [expr {$width / $height}]
judge outline.ratio [format %.4f $ratio] "to 1" [expr {abs($ratio / 2.5 - 1.0) <= 0.01}] "2.5 within 1%"
judge outline.long_side [expr {$width > $height ? "east-west" : "north-south"}] "" [expr {$width > $height}] "east-west"

# Notch
# Nothing of the block may lie in it, and every routing layer is blocked
# over it.
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        if {$notch eq "" || [$box xMin] < [$notch xMin] || [$box yMin] < [$notch yMin]} {
            set notch $box
        }
    }
}
if {$notch eq ""} {
    judge notch.width none "" 0 "a placement blockage at the northeast corner"
    judge notch.height none "" 0 "a placement blockage at the northeast corner"
} else {
    set notch_width [um [expr {[$notch xMax] - [$notch xMin]}]]
    set notch_height [um [expr {[$notch yMax] - [$notch yMin]}]]
    judge notch.width [format %.3f $notch_width] um [expr {abs($notch_width - $width / 3.0) <= $site_width}] \
        [format "a third of the width, %.3f, within one site" [expr {$width / 3.0}]]
    judge notch.height [format %.3f $notch_height] um [expr {abs($notch_height - $height / 2.0) <= $row_height}] \
        [format "half the height, %.3f, within one row" [expr {$height / 2.0}]]

    lassign [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] x0 y0 x1 y1
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            lappend inside [$inst getName]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[overlaps $box $x0 $y0 $x1 $y1]} {
                    lappend inside "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[overlaps $box $x0 $y0 $x1 $y1]} {
                    lappend inside "[$net getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
            lappend inside "routing on [$layer getName]"
        }
    }
    judge notch.contents [llength $inside] objects [expr {![llength $inside]}] \
        "no cell, pin or supply wire, routing blocked on every layer[expr {[llength $inside] ? ": [lrange $inside 0 2]" : ""}]"
}

# Tiles
# Placements and orientations by the specification's table of tile sites.
# The grid cell of a tile is the one that holds its centre.
set tile_sites {u_tile_0 {northwest R0} u_tile_1 {southwest MX} u_tile_2 {north MY} u_tile_3 {east R180}}
set grid_names {0,0 southwest 0,1 northwest 1,1 north 2,0 east 1,0 top 2,1 notch}
set tile_boxes {}
dict for {name expected} $tile_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        judge tile.$name missing "" 0 $expected
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(3.0 * (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx])}]
    set row [expr {int(2.0 * (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / [$die dy])}]
    set site [expr {[dict exists $grid_names $column,$row] ? [dict get $grid_names $column,$row] : "outside"}]
    judge tile.$name "$site [$inst getOrient]" "" [expr {"$site [$inst getOrient]" eq $expected}] $expected
    dict set tile_boxes [lindex $expected 0] $box
}

# Channels and alignment
# The southwest tile shares its west edge with the northwest tile and the
# north tile its south edge, so that mirrored pins meet at the same offsets.
proc channel {name low high start end} {
    set gap [um [expr {$high - $low}]]
    set facing [um [expr {$end - $start}]]
    judge channel.$name [format %.3f $gap] um [expr {$gap > 0 && $gap <= 12.0 && $facing > 0}] \
        [format "at most 12, over %.1f um where the tiles face" $facing]
}
if {[dict size $tile_boxes] == 4} {
    set northwest [dict get $tile_boxes northwest]
    set southwest [dict get $tile_boxes southwest]
    set north [dict get $tile_boxes north]
    set east [dict get $tile_boxes east]
    channel west [$southwest yMax] [$northwest yMin] \
        [expr {max([$southwest xMin], [$northwest xMin])}] [expr {min([$southwest xMax], [$northwest xMax])}]
    channel north [$northwest xMax] [$north xMin] \
        [expr {max([$north yMin], [$northwest yMin])}] [expr {min([$north yMax], [$northwest yMax])}]
    set offset [um [expr {[$southwest xMin] - [$northwest xMin]}]]
    judge tile.southwest_west_edge [format %.3f $offset] um [expr {$offset == 0}] "in line with the northwest tile"
    set offset [um [expr {[$north yMin] - [$northwest yMin]}]]
    judge tile.north_south_edge [format %.3f $offset] um [expr {$offset == 0}] "in line with the northwest tile"

    # The east tile stands on the core's bottom row, and leaves a strip of
    # 10 um below the notch for the wires to its long edge.
    set core [$block getCoreArea]
    set offset [um [expr {[$east yMin] - [$core yMin]}]]
    judge tile.east_south_edge [format %.3f $offset] um [expr {$offset >= 0 && $offset < $row_height}] \
        "on the core's bottom row"
    if {$notch ne ""} {
        set strip [um [expr {[$notch yMin] - [$east yMax]}]]
        judge tile.east_strip [format %.3f $strip] um [expr {$strip >= 10.0 - $row_height}] "10 within one row"
    }
}

# Tile clock pins
set tile_pin_arrival {}
foreach name [dict keys $tile_sites] {
    set pin [get_pins -quiet $name/clk]
    set times {}
    if {$pin ne ""} {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    }
    if {![dict exists $times clk]} {
        judge tile_clock.$name unclocked "" 0 "clk reaches the tile's clock pin"
        continue
    }
    dict set tile_pin_arrival $name [dict get $times clk]
    foreach corner $corners {
        figure tile_clock.$name.$corner [ps [dict get $times clk $corner]] ps info "arrival at the tile's clock pin"
    }
}

# The tile's figures
set tile_records {}
set tile_figures {}
set tile_figures_path $::env(TARGETS_TILE_FIGURES)
if {![file exists $tile_figures_path]} {
    stop "no figures of lpm_tile in $tile_figures_path"
}
set stream [open $tile_figures_path]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || [lindex $fields 0] ne "lpm_tile" || [lindex $fields 4] ni {ok FAIL info}} {
        stop "unreadable line in $tile_figures_path: $line"
    }
    lappend tile_records $fields
    dict set tile_figures [lindex $fields 1] [lindex $fields 2]
}
close $stream

proc tile_figure {name} {
    global tile_figures tile_figures_path
    if {![dict exists $tile_figures $name] || ![string is double -strict [dict get $tile_figures $name]]} {
        stop "no figure $name in $tile_figures_path"
    }
    return [dict get $tile_figures $name]
}

# The tile's abstract in the top has the size of the tile's die.
set tile_master [[$block findInst u_tile_0] getMaster]
set abstract_width [um [$tile_master getWidth]]
set abstract_height [um [$tile_master getHeight]]
judge tile.abstract_size [format "%.3f x %.3f" $abstract_width $abstract_height] um \
    [expr {abs($abstract_width - [tile_figure outline.width]) < 0.001 && abs($abstract_height - [tile_figure outline.height]) < 0.001}] \
    [format "the tile's die, %.3f x %.3f" [tile_figure outline.width] [tile_figure outline.height]]

# Whole design
# Figures across both levels are recorded under the name of the design.
set level design
set design_cells [expr {$cells + 4 * [tile_figure cells]}]
set design_slvt [expr {$slvt_cells + 4 * [tile_figure slvt_cells]}]
figure cells $design_cells cells info "the top and four tiles"
figure slvt_cells $design_slvt cells info "the top and four tiles"
set share [expr {100.0 * $design_slvt / $design_cells}]
judge slvt_share [format %.2f $share] % [expr {$share <= 25.0}] "at most 25"

# Clock edge across the levels
# The top drives each tile clock pin early by the tile's insertion delay, so
# that the lane and response registers on both sides see one edge. A tile
# register's arrival in the top is the arrival at its tile's clock pin plus
# its own arrival in the tile, taken at the same corner. Sign-off holds the
# port registers of each level to 30 ps of their own mean, and we hold those
# of the top and the four tiles together to 30 ps of their common mean.
foreach corner $corners {
    if {[dict size $tile_pin_arrival] < [dict size $tile_sites]} {
        judge lane.$corner.from_mean none "" 0 "needs the arrival at every tile clock pin"
        judge response.$corner.from_mean none "" 0 "needs the arrival at every tile clock pin"
        continue
    }
    foreach name [dict keys $tile_sites] {
        set pin_arrival [dict get $tile_pin_arrival $name $corner]
        figure tile_insertion.$name.$corner [ps [expr {$pin_arrival + [tile_figure clock.clk.$corner.insertion] * 1e-12}]] ps info \
            "mean arrival at the tile's registers"
    }
    foreach interface {lane response} {
        lassign [spread $interface_registers($interface) $corner] low mean high
        set count [llength $interface_registers($interface)]
        set tile_count [tile_figure port.$interface.registers]
        set total [expr {$count * $mean}]
        foreach name [dict keys $tile_sites] {
            set pin_arrival [dict get $tile_pin_arrival $name $corner]
            set tile_mean [expr {$pin_arrival + [tile_figure port.$interface.$corner.mean] * 1e-12}]
            figure $interface.$name.$corner.offset [ps [expr {$tile_mean - $mean}]] ps info \
                "the tile's mean arrival less the top's"
            set total [expr {$total + $tile_count * $tile_mean}]
            set low [expr {min($low, $pin_arrival + [tile_figure port.$interface.$corner.min] * 1e-12)}]
            set high [expr {max($high, $pin_arrival + [tile_figure port.$interface.$corner.max] * 1e-12)}]
        }
        set common_mean [expr {$total / ($count + 4 * $tile_count)}]
        set distance [expr {max($high - $common_mean, $common_mean - $low)}]
        figure $interface.$corner.mean [ps $common_mean] ps info "registers in the top and the four tiles"
        figure $interface.$corner.skew [ps [expr {$high - $low}]] ps info "registers in the top and the four tiles"
        judge $interface.$corner.from_mean [ps $distance] ps [expr {$distance <= 30e-12}] \
            "farthest register from the common mean, at most 30"
    }
}

# Verdict
set level lpm_top
write_figures $::env(TARGETS_FIGURES) $figures
set all [concat $tile_records $figures]
write_figures $::env(TARGETS_SUMMARY) $all
set missed [llength [lsearch -all -index 4 $all FAIL]]
if {$missed} {
    puts "targets: $missed of [llength $all] figures miss their targets"
    puts "TARGETS FAIL"
    exit 1
}
puts "TARGETS PASS"
