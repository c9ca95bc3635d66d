# Flat timing of lpm_top and its four tiles, one mode and corner per run

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set section $::env(FLAT_SECTION)
set path_report $::env(FLAT_PATHS)
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3}
set failures {}
set notes {}

# Libraries
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# Netlists
# The tile's module comes from its own netlist. Linking without black boxes
# stops the run if that netlist is not the one the top instantiates.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes lpm_top
foreach tile $tiles {
    set instance [get_cells -quiet $tile]
    if {$instance eq "" || [get_property $instance ref_name] ne "lpm_tile"} {
        lappend failures "no lpm_tile instance $tile"
    }
}

# Parasitics
# The top's SPEF ends at the tile pins. Each tile copy reads the tile's own
# SPEF under its instance path, which carries every net from those pins in.
# A SPEF written from another netlist names pins and nets that this one
# lacks, which the reader only warns of, so its warnings fail the run.
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
sta::redirect_string_begin
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$tile_spef ne ""} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
if {[llength $spef_warnings]} {
    lappend failures "[llength $spef_warnings] warnings reading SPEF"
    foreach warning [lrange $spef_warnings 0 9] {
        lappend notes $warning
    }
}
foreach {spef level} [list $top_spef top $tile_spef tile] {
    if {$spef eq ""} {
        lappend failures "no parasitics for the $level"
    }
}

# Outputs that drive no net, such as the dummy loads of the clock trees,
# have nothing to annotate and are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections 0
set kind ""
set unannotated 0
set partial 0
set open_outputs 0
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially) } $line -> kind]} {
        incr sections
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        if {$kind eq "partially"} {
            incr partial
            continue
        }
        set pin [sta::find_pin $driver]
        if {[string match */* $driver] && $pin ni {"" NULL} && [$pin net] in {"" NULL}} {
            incr open_outputs
        } elseif {[incr unannotated] <= 10} {
            lappend notes "unannotated driver $driver"
        }
    } elseif {[regexp {^  (\S+)$} $line -> load] && [incr listed] <= 10} {
        lappend notes "partially unannotated driver $driver, load $load"
    }
}
if {$sections != 2} {
    lappend failures "parasitic annotation report not parsed"
} elseif {$unannotated + $partial > 0} {
    lappend failures "$unannotated unannotated and $partial partially unannotated drivers"
}

# Constraints
# The SDC measures its port reference on the built trees of both levels,
# so the clocks are propagated before it is read.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Clock reach
# A tile clock pin left open in the top leaves the tile's registers
# unclocked, and its paths drop out of every group.
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [sta::redirect_string_end]
if {[regexp {(\d+) unclocked register} $unclocked -> count]} {
    lappend failures "$count unclocked register pins"
    foreach line [lrange [split [string trim $unclocked] "\n"] 1 10] {
        lappend notes "unclocked [string trim $line]"
    }
}

# Path groups by level
# Startpoints are registers and macros. Endpoints are every timing check,
# so clock gate enables and macro inputs fall into the groups too. Outputs
# of dummy clock loads count as endpoints but end no path.
set top_registers {}
set tile_registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^u_tile_[0-3]/} [get_full_name $cell]]} {
        lappend tile_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set top_endpoints {}
set tile_endpoints {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[string match */* $name] && [get_property $pin direction] eq "output"} {
        continue
    }
    if {[regexp {^u_tile_[0-3]/} $name]} {
        lappend tile_endpoints $pin
    } else {
        lappend top_endpoints $pin
    }
}
group_path -name top_to_tiles -from $top_registers -to $tile_endpoints
group_path -name tiles_to_top -from $tile_registers -to $top_endpoints
group_path -name inside_tiles -from $tile_registers -to $tile_endpoints
group_path -name inside_top -from $top_registers -to $top_endpoints

# The worst path of a group, as slack in ps, startpoint and endpoint.
proc worst_path {side group} {
    set options [list -path_delay $side -group_path_count 1 -sort_by_slack]
    if {$group ne ""} {
        lappend options -path_group $group
    }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    return [list [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]]
}

# Worst paths
set groups {
    top_to_tiles "top to tiles"
    tiles_to_top "tiles to top"
    inside_tiles "inside tiles"
    inside_top   "inside top"
    {}           "all paths"
}
set rows {}
foreach {side check} {max setup min hold} {
    foreach {group label} $groups {
        set worst [worst_path $side $group]
        if {![llength $worst]} {
            lappend failures "no $check path $label"
            lappend rows [format "  %-5s %-13s %10s" $check $label "none"]
            continue
        }
        lassign $worst slack start end
        if {$slack < 0} {
            lappend failures "$check $label [format %.1f $slack] ps"
        }
        lappend rows [format "  %-5s %-13s %10.1f  %s -> %s" $check $label $slack $start $end]
        if {$group ne ""} {
            report_checks -path_group $group -path_delay $side -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 1 >> $path_report
        }
    }
}

# Report section
set file [open $section w]
puts $file "$mode $corner"
puts $file "  parasitics: unannotated drivers $unannotated, partially unannotated $partial, outputs without a net $open_outputs"
foreach note $notes {
    puts $file "  $note"
}
puts $file [format "  %-5s %-13s %10s  %s" check group "slack (ps)" "startpoint -> endpoint"]
foreach row $rows {
    puts $file $row
}
if {[llength $failures]} {
    puts $file "  result FAIL: [join $failures {; }]"
} else {
    puts $file "  result PASS"
}
close $file
