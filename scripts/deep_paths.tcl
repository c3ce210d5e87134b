# Worst setup slack of clk at SS into the logic that the entry count deepens, on a placed layout with wires estimated
# from placement. Writes DEEP_REPORT; any error that the checks below miss is written there as a failure.
if {![info exists ::deep_run]} {
    set ::deep_run 1
    if {![info exists ::env(DEEP_REPORT)]} {
        puts "FAIL DEEP_REPORT is not set"
        exit 1
    }
    if {[catch {source [info script]} message]} {
        set report [open $::env(DEEP_REPORT) a]
        puts $report "FAIL $message"
        close $report
        puts "FAIL $message"
        exit 1
    }
    exit 0
}

proc fail {message} {
    error $message
}

# LAYOUT

suppress_message STA 1212
set_thread_count 4
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEEP_DEF)
source [file join [file dirname [info script]] .. tech rc.tcl]

# CONSTRAINTS

set ::clock_tree_built 0
read_sdc $::env(DEEP_SDC)
if {![llength [get_clocks -quiet clk]]} {
    fail "no clock clk in $::env(DEEP_SDC)"
}
estimate_parasitics -placement

# GROUPS

# Registers by the module that the entry count widens: the free-list search and its bitmaps, the UR engine's scan
# of the non-posted bitmaps, the pair counters, the containment logic with the sources' non-posted counts, and the
# stations, whose request slots take the prepared entries.
set groups {
    stations    {g_station\[*\].u_station*}
    free_lists  {g_dest\[*\].u_freelist*}
    ur_engine   {u_ur*}
    pair_counters {u_counters*}
    containment {u_contain*}
}

set data_pins [all_registers -data_pins]
set report [open $::env(DEEP_REPORT) w]
puts $report "layout $::env(DEEP_DEF)"
puts $report [format "%-14s %8s %10s %7s  %s" group registers "slack ps" levels "worst endpoint"]
foreach {name pattern} $groups {
    set pins {}
    foreach pin $data_pins {
        if {[string match $pattern [get_full_name [$pin instance]]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        fail "group $name: no register matches $pattern"
    }
    set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "group $name: no setup path of clk ends at its registers"
    }
    set end [lindex $ends 0]
    set levels 0
    foreach point [get_property $end points] {
        set pin [$point pin]
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
            incr levels
        }
    }
    set registers [llength [lsort -unique [lmap pin $pins {get_full_name [$pin instance]}]]]
    puts $report [format "%-14s %8d %10.1f %7d  %s" $name $registers [expr {[$end slack] * 1e12}] $levels \
        [get_full_name [get_property $end endpoint]]]
}
puts $report "deep path report complete"
close $report
