source flow/libraries.tcl

read_db $::env(RESULTS)/$::env(STAGE_INPUT)
source tech/rc.tcl

set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the constraints is read again through a wrapper that notes an empty result.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::checked_$query $query
}
foreach item $unmatched {
    lappend faults "constraint matches nothing: $item"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints that only a set_max_delay bounds (the asynchronous inputs and, in functional
# mode, the scan inputs); an endpoint counts as unconstrained only when no path to it has a requirement.
set setup_report $::env(RESULTS)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set setup_lines [split [string trim [read $report_file]] \n]
close $report_file
set unconstrained 0
foreach line $setup_lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        continue
    }
    incr unconstrained
    if {$unconstrained <= 5} {
        lappend faults "unconstrained endpoint $name"
    }
}
foreach line $setup_lines {
    if {[string match "Warning:*" $line] && ![string match "*unconstrained endpoints*" $line]} {
        lappend faults "check_setup: $line"
    }
}
if {$unconstrained > 5} {
    lappend faults "[expr {$unconstrained - 5}] more unconstrained endpoints"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    lappend faults "[llength $macros] macros, not 12"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro $name is placed [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# SUPPLY CONNECTIONS
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 5} {
    lappend faults "[expr {$open_supplies - 5}] more unconnected supply pins"
}

# VERDICT
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults] > 0} {
    error "placed design check: [llength $faults] faults"
}
puts "placed design check: constraints, endpoints, macros and supplies clean"
