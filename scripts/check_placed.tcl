# Placed design against the flow's own failure conditions

source $::env(SCRIPTS_DIR)/load.tcl
set failures {}

proc fail {what} {
    global failures
    lappend failures $what
    puts "check_placed: FAIL $what"
}

# Constraints that match nothing
# OpenSTA only warns when an SDC names an object that does not exist, so the
# flow's logs are searched for those warnings.
set log_dir [expr {[info exists ::env(CHECK_LOG_DIR)] ? $::env(CHECK_LOG_DIR) : $::env(LOG_DIR)}]
set logs [glob -nocomplain -directory $log_dir {[0-9]_*.log}]
if {![llength $logs]} {
    fail "no flow logs in $log_dir"
}
set unmatched 0
foreach log $logs {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $line]} {
            incr unmatched
            puts "  [file tail $log]: $line"
        }
    }
    close $stream
}
if {$unmatched} {
    fail "$unmatched constraints match nothing"
}

# Placed database
set stem [expr {[info exists ::env(CHECK_STEM)] ? $::env(CHECK_STEM) : "3_place"}]
load_design $stem.odb $stem.sdc
set block [ord::get_db_block]

# Unconstrained endpoints
# The flow leaves scan_en free and untimed, and sign-off's functional mode
# holds it low, so it is held low here too, or every scan enable pin would
# count. check_setup answers 1 when the check finds nothing.
set_case_analysis 0 [get_ports scan_en]
if {![check_setup -verbose -unconstrained_endpoints]} {
    fail "unconstrained endpoints"
}

# Macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "check_placed: [llength $macros] macros"

# Standard cells
if {[catch {check_placement -verbose} message]} {
    fail "illegal cell placement: $message"
}

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} {
                puts "  [$inst getName]/[[$pin getMTerm] getName] is on no $type net"
            }
        }
    }
}
if {$loose} {
    fail "$loose supply pins unconnected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![llength [$net getSWires]]} {
        fail "supply net [$net getName] has no grid"
    } elseif {[catch {check_power_grid -net [$net getName]} message]} {
        fail "supply net [$net getName]: $message"
    }
}

if {[llength $failures]} {
    puts "check_placed: FAIL [llength $failures] problems in [$block getName]"
    exit 1
}
puts "check_placed: PASS [$block getName]"
