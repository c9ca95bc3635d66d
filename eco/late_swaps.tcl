# Late kit's banned cells swapped in place, at either level (ECO_EDIT_TCL of
# flow/common/eco_repair.tcl for the top)
#
# Sourced inside the incremental global route, before any repair. Every
# instance of a cell that the late kit's Liberty marks dont_use is swapped in
# place. Uses block and eco_extra_nets from the repair stage.

# Banned and allowed cells
# set_dont_use leaves the Liberty's own dont_use property alone, so that
# property names exactly the late kit's banned cells. A replacement must
# also stay clear of the flow's own list (DONT_USE_CELLS).
set late_banned {}
set late_lib_cells {}
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    dict set late_lib_cells $name $lib_cell
    if {[get_property $lib_cell dont_use]} {
        dict set late_banned $name 1
    }
}
if {![dict size $late_banned]} {
    error "late_eco: no cell of the loaded Liberty is marked dont_use, so the platform is not the late kit"
}

proc late_flow_dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc late_ports {name direction} {
    set names {}
    foreach port [get_lib_pins */$name/*] {
        if {[get_property $port direction] eq $direction} {
            lappend names [get_name $port]
        }
    }
    return [lsort -unique $names]
}

# Output values of a one-output combinational cell over every input
# combination, or "" when its function is not of its inputs alone
proc late_truth_table {name} {
    set inputs [late_ports $name input]
    set outputs [late_ports $name output]
    if {[llength $outputs] != 1 || ![llength $inputs]} {
        return ""
    }
    set function [[lindex [get_lib_pins */$name/[lindex $outputs 0]] 0] function]
    if {$function eq ""} {
        return ""
    }
    foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$pin ni $inputs} {
            return ""
        }
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} expression
    set expression [string map {* && + ||} $expression]
    set table ""
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
        foreach pin $inputs bit [split [format %0*b [llength $inputs] $row] ""] {
            set value($pin) $bit
        }
        append table [expr $expression ? 1 : 0]
    }
    return $table
}

# Smallest allowed cell of the flavour with the pins of the given cell and
# the given truth table
proc late_allowed_match {name flavour table} {
    set inputs [late_ports $name input]
    set outputs [late_ports $name output]
    set best ""
    dict for {candidate lib_cell} $::late_lib_cells {
        if {![string match *_ASAP7_75t_$flavour $candidate] || [dict exists $::late_banned $candidate]
            || [late_flow_dont_use $candidate] || [[ord::get_db] findMaster $candidate] eq "NULL"
            || [late_ports $candidate input] ne $inputs || [late_ports $candidate output] ne $outputs
            || [late_truth_table $candidate] ne $table} {
            continue
        }
        set area [get_property $lib_cell area]
        if {$best eq "" || $area < [lindex $best 0]} {
            set best [list $area $candidate]
        }
    }
    return [lindex $best 1]
}

# Replacement of one banned cell: the new cell and, where the kit has no
# allowed cell of the same function, the inverter after it
# 1. An SLVT cell whose LVT twin the late kit allows takes the twin. These
#    are the flip-flops, which the flow's own list bars as well.
# 2. Else the smallest allowed cell of the same flavour, function and pins.
# 3. Else the smallest allowed cell of the complement, and an inverter.
proc late_replacement {name} {
    if {![regexp {^(.*_ASAP7_75t)_([A-Z]+)$} $name -> stem flavour]} {
        error "late_eco: $name is not named as a kit cell"
    }
    set twin ${stem}_L
    if {$flavour eq "SL" && [dict exists $::late_lib_cells $twin] && ![dict exists $::late_banned $twin]
        && [[ord::get_db] findMaster $twin] ne "NULL"} {
        return [list $twin]
    }
    set table [late_truth_table $name]
    if {$table eq ""} {
        error "late_eco: $name is not combinational and has no allowed LVT twin"
    }
    set same [late_allowed_match $name $flavour $table]
    if {$same ne ""} {
        return [list $same]
    }
    set inverse [late_allowed_match $name $flavour [string map {0 1 1 0} $table]]
    set inverter [late_allowed_match INVx1_ASAP7_75t_$flavour $flavour 10]
    if {$inverse eq "" || $inverter eq ""} {
        error "late_eco: no allowed replacement for $name"
    }
    return [list $inverse $inverter]
}

# Swaps in place
# A wider cell overlaps its neighbours until the repair stage legalizes it,
# with every unchanged cell held. The inverter of case 3 starts at its
# gate's place and drives the gate's old output net.
set late_replacements {}
set late_swapped {}
set late_inverters 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $late_banned $name]} {
        continue
    }
    if {![dict exists $late_replacements $name]} {
        dict set late_replacements $name [late_replacement $name]
        puts "late_eco: $name to [join [dict get $late_replacements $name] { and }]"
    }
    lassign [dict get $late_replacements $name] cell inverter
    if {![$inst swapMaster [[ord::get_db] findMaster $cell]]} {
        error "late_eco: [$inst getName] cannot take $cell"
    }
    dict incr late_swapped "$name to $cell"
    if {$inverter eq ""} {
        continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    incr late_inverters
    set inner [odb::dbNet_create $block late_eco_net_$late_inverters]
    $inner setSigType SIGNAL
    set added [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] late_eco_inv_$late_inverters]
    lassign [$inst getLocation] x y
    $added setOrient [$inst getOrient]
    $added setLocation $x $y
    $added setPlacementStatus PLACED
    $output disconnect
    $output connect $inner
    foreach iterm [$added getITerms] {
        switch [[$iterm getMTerm] getName] {
            A {
                $iterm connect $inner
            }
            Y {
                $iterm connect $net
            }
        }
    }
    lappend eco_extra_nets $net
}
dict for {swap count} $late_swapped {
    puts "late_eco: $count $swap"
}
puts "late_eco: [tcl::mathop::+ 0 {*}[dict values $late_swapped]] banned instances swapped, $late_inverters inverters added"

set late_left 0
foreach inst [$block getInsts] {
    incr late_left [dict exists $late_banned [[$inst getMaster] getName]]
}
if {$late_left} {
    error "late_eco: $late_left banned instances left after the swaps"
}
