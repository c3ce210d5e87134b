source flow/open.tcl
set_propagated_clock [all_clocks]

set mode $::env(DPC_MODE)
set out_dir $::env(EXCEPTION_DIR)
file mkdir $out_dir

# EXCEPTIONS OF THIS MODE

# The constraints are written back out, so that every exception is read as the timer holds it, whatever the
# source file computes.
set written $out_dir/$mode.written.sdc
write_sdc -no_timestamp $written
set exceptions {}
proc record_exception {kind args} {
    global exceptions
    set hold_only 0
    set from {}
    set to {}
    set through {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -hold { set hold_only 1 }
            -setup - -ignore_clock_latency - -rise - -fall {}
            -from { set from [lindex $args [incr index]] }
            -to { set to [lindex $args [incr index]] }
            -through { lappend through [lindex $args [incr index]] }
            default {
                if {[string match -* $word]} {
                    error "exception option $word is not read by this script"
                }
            }
        }
    }
    lappend exceptions [list $kind $hold_only $from $to $through]
}
set text [string map [list "\\\n" " "] [read [open $written]]]
foreach line [split $text "\n"] {
    if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\M(.*)$} $line -> kind rest]} {
        eval [list record_exception $kind] $rest
    }
}
if {![llength $exceptions]} {
    error "no exception found in $written"
}

# ENDPOINTS UNDER EACH EXCEPTION

proc object_name {object} {
    if {[catch {get_full_name $object} name]} {
        set name [get_name $object]
    }
    return $name
}

proc group_name {objects} {
    set names [lsort -unique [lmap object $objects {regsub -all {\[\d+\]} [object_name $object] {[*]}}]]
    if {[llength $names] > 3} {
        set names "[join [lrange $names 0 1] { }] and [expr {[llength $names] - 2}] more"
    }
    return $names
}

# Each start object of an exception is counted on its own, because the written constraints join the objects of
# equal exceptions into one list. A hold-only false path is counted on the setup side, which times the same paths;
# a full false path is taken back while its paths are counted.
proc covered_paths {kind hold_only from to through} {
    set bounds {}
    if {[llength $from]} { lappend bounds -from $from }
    if {[llength $to]} { lappend bounds -to $to }
    foreach list $through { lappend bounds -through $list }
    if {$kind eq "set_false_path" && !$hold_only} {
        unset_path_exceptions {*}$bounds
        set pairs [timed_paths $kind $bounds]
        set_false_path {*}$bounds
        return $pairs
    }
    timed_paths $kind $bounds
}

proc timed_paths {kind bounds} {
    set arguments [list -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    lappend arguments -path_delay [expr {$kind eq "set_min_delay" ? "min" : "max"}] {*}$bounds
    set pairs {}
    foreach path [find_timing_paths {*}$arguments] {
        lappend pairs [list [object_name [get_property $path startpoint]] [object_name [get_property $path endpoint]]]
    }
    return $pairs
}

# RULES IN FUNCTIONAL MODE

# No exception may cover a functional path that the clock or a port budget should time: the reset pins reach only
# their synchronizers and bypass cells, clock-to-clock bounds start only at the crossing registers, and the scan
# ports reach only the chains.
proc path_allowed {start end} {
    if {$start in {rst_n ring_rst_n}} {
        return [regexp {^u_rst_(core|ring)/(stage1\S*/D|u_bypass\S*/A2)$} $end]
    }
    if {[string match scan_in* $start]} {
        return [string match */SI $end]
    }
    if {[string match scan_out* $end]} {
        return [regexp {/QN?$} $start]
    }
    return [string match {u_ring.cross_*} $start]
}

set report [open $out_dir/$mode.rpt w]
set failures 0
set total_endpoints {}
foreach exception $exceptions {
    lassign $exception kind hold_only from to through
    set side [expr {$hold_only ? "hold" : ($kind eq "set_max_delay" ? "max" : "setup and hold")}]
    set starts [expr {[llength $from] ? $from : [list {}]}]
    set groups {}
    foreach start $starts {
        set name [expr {$start eq "" ? "*" : [group_name $start]}]
        foreach pair [covered_paths $kind $hold_only $start $to $through] {
            dict lappend groups $name $pair
        }
        if {![dict exists $groups $name]} {
            dict set groups $name {}
        }
    }
    dict for {name pairs} $groups {
        set endpoints [lsort -unique [lmap pair $pairs {lindex $pair 1}]]
        lappend total_endpoints {*}$endpoints
        set target [expr {[llength $to] ? [group_name $to] : "*"}]
        puts $report [format "EXCEPTION %-6s %-14s %-5s from %-28s to %-28s endpoints %6d" $mode $kind $side \
            $name $target [llength $endpoints]]
        foreach endpoint [lrange $endpoints 0 2] {
            puts $report "    e.g. $endpoint"
        }
        if {$mode ne "func"} {
            continue
        }
        foreach pair $pairs {
            lassign $pair start end
            if {![path_allowed $start $end]} {
                if {[incr failures] <= 20} {
                    puts $report "FAIL $mode: $kind from $start to $end covers a functional path"
                }
            }
        }
    }
}
puts $report [format "EXCEPTION %s total excepted endpoints %d" $mode [llength [lsort -unique $total_endpoints]]]
close $report
puts [read [open $out_dir/$mode.rpt]]
if {$failures} {
    error "$failures paths in mode $mode are covered by an exception that should be timed"
}
