# Any error that the checks below do not catch is written to the report as a failure, so the script runs
# itself once more inside a catch.
if {![info exists ::class_run]} {
    set ::class_run 1
    if {![info exists ::env(CLASS_REPORT)]} {
        puts "FAIL CLASS_REPORT is not set"
        exit 1
    }
    if {[catch {source [info script]} message]} {
        catch {close $::report}
        set report [open $::env(CLASS_REPORT) a]
        puts $report "FAIL $message"
        close $report
        puts "FAIL $message"
        exit 1
    }
    exit 0
}

set report_name $::env(CLASS_REPORT)
set report [open $report_name w]
set path_cap 20000

proc fail {message} {
    global report
    puts $report "FAIL $message"
    close $report
    puts "FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# LAYOUT

suppress_message STA 1212
set_thread_count 4
set libs [setting CLASS_LIBS]
if {![llength $libs]} {
    fail "CLASS_LIBS names no Liberty file"
}
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        fail "Liberty $lib not read: $message"
    }
}

set layout_db [setting CLASS_DB]
set layout_def [setting CLASS_DEF]
if {$layout_db ne ""} {
    set layout $layout_db
    if {[catch {read_db $layout_db} message]} {
        fail "layout $layout_db not read: $message"
    }
} elseif {$layout_def ne ""} {
    set layout $layout_def
    foreach name {TECH_LEF CELL_LEFS MACRO_LEFS} {
        if {[setting $name] eq ""} {
            fail "$name is needed to read $layout_def"
        }
    }
    if {[catch {
        foreach lef [concat [setting TECH_LEF] [setting CELL_LEFS] [setting MACRO_LEFS]] {
            read_lef $lef
        }
        read_def $layout_def
    } message]} {
        fail "layout $layout_def not read: $message"
    }
} else {
    fail "neither CLASS_DB nor CLASS_DEF is set"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "layout $layout holds no block"
}

# Only a tree buffer hangs on the clk port once the tree is built, against every register before it.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "layout $layout has no clk port"
}
set tree_built [expr {[llength [[$clock_port getNet] getITerms]] < 64}]

# PARASITICS

set spef [setting CLASS_SPEF]
if {$spef ne ""} {
    # The SPEF names its own hierarchy divider ('|' from sign-off's extraction), which the reader must be told.
    if {[catch {exec grep -m1 DIVIDER $spef} line] || [llength $line] != 2} {
        fail "parasitics $spef not read: no *DIVIDER line"
    }
    sta::set_path_divider [lindex $line 1]
    set read_failed [catch {read_spef $spef} message]
    sta::set_path_divider /
    if {$read_failed} {
        fail "parasitics $spef not read: $message"
    }
    set parasitics $spef
} else {
    source [file join [file dirname [info script]] .. tech rc.tcl]
    set parasitics "estimated from placement"
}

# CONSTRAINTS

set sdc [setting CLASS_SDC]
if {$sdc eq ""} {
    fail "CLASS_SDC is not set"
}
set ::clock_tree_built $tree_built
set sdc_failed [catch {read_sdc $sdc} sdc_message]
if {![llength [get_clocks -quiet clk]]} {
    fail "no clock clk in $sdc[expr {$sdc_failed ? " (read_sdc: $sdc_message)" : ""}]"
}
if {$sdc_failed} {
    fail "constraints $sdc not read: $sdc_message"
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {$spef eq ""} {
    estimate_parasitics -placement
}

# A SPEF of another layout reads without an error and leaves the nets without parasitics.
if {$spef ne ""} {
    set annotation_file [file rootname $report_name].annotation
    report_parasitic_annotation > $annotation_file
    set annotation_text [read [set annotation_channel [open $annotation_file]]]
    close $annotation_channel
    file delete $annotation_file
    if {![regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated]} {
        fail "parasitic annotation of $spef could not be read"
    }
    set net_count [llength [$block getNets]]
    if {$unannotated > 0.01 * $net_count} {
        fail "$spef leaves $unannotated of $net_count nets without parasitics"
    }
}

# CLASSES

# Membership comes from names alone, in this order: port, SRAM read, SRAM input, containment, station, other.
# The macros sit between input registers and read-data registers of their wrappers (u_bank, u_log), so a path
# that starts at a macro or at a read-data register is an SRAM read, and one that ends at a macro pin or at a
# macro input register (macro_*) is an SRAM input. Containment and station go by the endpoint, and anything else
# is named by the module of its endpoint.

# The database escapes the brackets of a name, which the timer does not.
set wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]
        && [regexp {^(.+)[./][^./]+$} [string map {\\ {}} [$inst getName]] -> wrapper]} {
        lappend wrappers $wrapper
    }
}

proc module_of {instance} {
    if {![regexp {^(.+)[./][^./]+$} $instance -> module]} {
        return ""
    }
    regsub -all {\[\d+\]} $module {[*]}
}

proc in_wrapper {instance pattern} {
    foreach wrapper $::wrappers {
        foreach prefix [list $wrapper. $wrapper/] {
            if {[string first $prefix $instance] == 0
                && [string match $pattern [string range $instance [string length $prefix] end]]} {
                return 1
            }
        }
    }
    return 0
}

proc path_class {start_port start_instance end_port end_instance} {
    if {$start_port || $end_port} {
        return port
    }
    if {[in_wrapper $start_instance u_macro] || [in_wrapper $start_instance {rdata\[*}]} {
        return sram_read
    }
    if {[in_wrapper $end_instance u_macro] || [in_wrapper $end_instance macro_*]} {
        return sram_input
    }
    if {[regexp {^u_(contain|counters)[./]} $end_instance]} {
        return containment
    }
    if {[regexp {^g_station\[\d+\]\.u_station[./]} $end_instance]} {
        return station
    }
    set module [module_of $end_instance]
    if {$module eq ""} {
        return ""
    }
    return other:$module
}

proc pin_place {pin} {
    if {[$pin is_top_level_port]} {
        return [list 1 ""]
    }
    list 0 [get_full_name [$pin instance]]
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Every figure of a path end is read before the next timer query, which can free the path ends.
proc path_record {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    lassign [pin_place $start] start_port start_instance
    lassign [pin_place $finish] end_port end_instance
    dict create start [get_full_name $start] end [get_full_name $finish] slack [ps [$end slack]] \
        class [path_class $start_port $start_instance $end_port $end_instance] \
        start_instance $start_instance end_instance $end_instance role [$end check_role] \
        path_delay [$end is_path_delay] arrival [ps [$end data_arrival_time]] \
        required [ps [$end data_required_time]] capture [ps [$end target_clk_delay]] margin [ps [$end margin]]
}

proc path_points {end} {
    set points {}
    foreach point [get_property $end points] {
        set pin [$point pin]
        set port [$pin is_top_level_port]
        set driver [expr {!$port && [sta::pin_direction $pin] in {output bidirect}}]
        set cell [expr {$port ? "" : [get_property [$pin instance] ref_name]}]
        lappend points [list [get_full_name $pin] [ps [$point arrival]] $port $driver $cell [sta::is_clock $pin] $pin]
    }
    return $points
}

# TIMER SUMMARY

# Over all clocks, as a check on the sums below; read ahead of the path searches.
set timer_failing [sta::endpoint_violation_count max]
set timer_tns [ps [sta::total_negative_slack_cmd max]]

# WORST ENDPOINT OF CLK

set worst_ends [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
if {![llength $worst_ends]} {
    fail "no setup path ends at clk"
}
set worst [path_record [lindex $worst_ends 0]]

# FAILING ENDPOINTS

# The worst path of each endpoint only, and every class's first endpoint is its worst, since the ends come
# sorted by slack. An endpoint that several path groups reach keeps its worst end.
set ends [find_timing_paths -path_delay max -to [get_clocks clk] -group_path_count $path_cap -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set end_count [llength $ends]
set records {}
set class_worst {}
set unparsed {}
foreach end $ends {
    if {[$end slack] >= 0} {
        continue
    }
    set record [path_record $end]
    set name [dict get $record end]
    if {[dict exists $records $name]} {
        continue
    }
    set class [dict get $record class]
    if {$class eq ""} {
        lappend unparsed $name
        continue
    }
    dict set records $name $record
    if {![dict exists $class_worst $class]} {
        dict set class_worst $class [dict merge $record [dict create points [path_points $end]]]
    }
}
unset ends worst_ends

if {[llength $unparsed]} {
    foreach name [lrange $unparsed 0 19] {
        puts $report "FAIL endpoint $name: no module in its name"
    }
    fail "[llength $unparsed] failing endpoints could not be classified"
}

# Launch arrival at the clock pin whose edge starts the path, read from the timer after every path end is done.
proc launch_arrival {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set from [$edge from]
            if {[sta::is_clock [$from pin]]} {
                set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
                set path [sta::vertex_worst_arrival_path_rf $from $transition max]
                $edges finish
                return [list [get_full_name [$from pin]] [ps [$path arrival]]]
            }
        }
        $edges finish
    }
    return ""
}

# TABLE

set order {port sram_read sram_input containment station}
foreach class [lsort [dict keys $class_worst]] {
    if {$class ni $order} {
        lappend order $class
    }
}
set classes {}
foreach class $order {
    if {[dict exists $class_worst $class]} {
        dict set classes $class [dict create count 0 tns 0.0 wns [dict get $class_worst $class slack]]
    }
}
set modules {}
dict for {name record} $records {
    set class [dict get $record class]
    dict with classes $class {
        incr count
        set tns [expr {$tns + [dict get $record slack]}]
    }
    set end_instance [dict get $record end_instance]
    set module [expr {$end_instance eq "" ? "output port" : [module_of $end_instance]}]
    if {![dict exists $modules $class $module]} {
        dict set modules $class $module 0
    }
    dict set modules $class $module [expr {[dict get $modules $class $module] + 1}]
}

set period [ps [[lindex [get_clocks clk] 0] period]]
puts $report "path classes of [$block getName], setup of clk on the [llength $libs] Liberty files of CLASS_LIBS"
puts $report "layout $layout"
puts $report "parasitics $parasitics"
puts $report "constraints $sdc (DPC_MODE [setting DPC_MODE unset], DPC_CLK_PERIOD [setting DPC_CLK_PERIOD unset])"
puts $report [format "clk period %.1f ps, clock tree %s" $period \
    [expr {$tree_built ? "built, clocks propagated" : "not built, clocks ideal"}]]
puts $report "search: the worst path of each endpoint captured by clk, at most $path_cap per path group, slack below 0"
if {$end_count >= $path_cap} {
    puts $report "search capped: $end_count path ends returned, so the counts below may be short"
}
puts $report [format "timer, all clocks: %d failing setup endpoints, tns %.2f ps" $timer_failing $timer_tns]
puts $report "class order: port, sram_read, sram_input, containment, station, other:<endpoint module>"
puts $report [format "worst endpoint of clk: %.2f ps, %s, from %s to %s" [dict get $worst slack] \
    [expr {[dict get $worst class] eq "" ? "unclassified" : [dict get $worst class]}] [dict get $worst start] \
    [dict get $worst end]]
puts $report ""

set failing [dict size $records]
if {!$failing} {
    puts $report "no failing setup endpoint of clk"
}
dict for {class figures} $classes {
    dict with figures {
        puts $report [format "CLASS %s endpoints %d wns_ps %.2f tns_ps %.2f" $class $count $wns $tns]
    }
}

if {$failing} {
    puts $report ""
    puts $report "ENDPOINT MODULES"
    foreach class [dict keys $classes] {
        set counts [dict get $modules $class]
        set text [lmap {module count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { list $module $count }]
        puts $report "  $class: [join [lmap item $text { join $item { } }] {, }]"
    }
}

# WORST PATH OF EACH CLASS

dict for {class figures} $classes {
    set record [dict get $class_worst $class]
    set points [dict get $record points]
    set start [dict get $record start]
    set arrival [dict get $record arrival]
    set capture [dict get $record capture]

    set first [lindex $points 0]
    set launch_pin ""
    set stages {}
    set depth 0
    if {[lindex $first 5]} {
        set launch_pin [lindex $first 0]
        set launch [lindex $first 1]
    } elseif {[llength [set found [launch_arrival [lindex $first 6]]]]} {
        lassign $found launch_pin launch
        lappend stages [list cell [expr {[lindex $first 1] - $launch}] [lindex $first 4] [lindex $first 0]]
    } else {
        set launch ""
    }
    set previous [lindex $first 1]
    foreach point [lrange $points 1 end] {
        lassign $point pin time port driver cell
        lappend stages [list [expr {$driver ? "cell" : "wire"}] [expr {$time - $previous}] $cell $pin]
        set previous $time
        incr depth $driver
    }
    set cell_delay 0.0
    set wire_delay 0.0
    set macro_text none
    foreach stage $stages {
        lassign $stage kind delay cell pin
        if {$kind eq "cell"} {
            set cell_delay [expr {$cell_delay + $delay}]
            if {[string match fake* $cell]} {
                set macro_text [format "%s clock to output %.2f ps" $cell $delay]
            }
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
    }
    set end_cell [lindex $points end 4]
    if {[string match fake* $end_cell]} {
        set macro_text [format "%s setup %.2f ps" $end_cell [dict get $record margin]]
    }
    set largest [lrange [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $stages cell]] 0 2]

    puts $report ""
    puts $report "WORST $class"
    puts $report "  startpoint    $start"
    puts $report "  endpoint      [dict get $record end]"
    puts $report [format "  slack         %.2f ps (%s%s)" [dict get $record slack] [dict get $record role] \
        [expr {[dict get $record path_delay] ? ", under set_max_delay" : ""}]]
    if {$launch eq ""} {
        puts $report [format "  launch clock  none, the path starts at port %s at %.2f ps" $start [lindex $first 1]]
        puts $report [format "  capture clock %.2f ps" $capture]
    } else {
        puts $report [format "  launch clock  %.2f ps at %s" $launch $launch_pin]
        puts $report [format "  capture clock %.2f ps, skew %.2f ps (capture less launch)" $capture \
            [expr {$capture - $launch}]]
    }
    puts $report [format "  data arrival  %.2f ps, required %.2f ps" $arrival [dict get $record required]]
    puts $report [format "  cell delay    %.2f ps, wire delay %.2f ps" $cell_delay $wire_delay]
    puts $report "  macro         $macro_text"
    puts $report "  logic depth   $depth cells after the startpoint"
    set rank 0
    foreach stage $largest {
        lassign $stage kind delay cell pin
        puts $report [format "  stage %d       %.2f ps %s (%s)" [incr rank] $delay $cell $pin]
    }
}

# WORST ENDPOINTS

if {$failing} {
    puts $report ""
    puts $report "WORST ENDPOINTS"
    set rank 0
    set ranked [lsort -real -index 1 [lmap {name record} $records { list $record [dict get $record slack] }]]
    foreach item [lrange $ranked 0 19] {
        set record [lindex $item 0]
        puts $report [format "%3d %9.2f %-32s %s from %s" [incr rank] [dict get $record slack] \
            [dict get $record class] [dict get $record end] [dict get $record start]]
    }
}

puts $report ""
puts $report [format "path classes: %d failing endpoints in %d classes, worst %.2f ps" $failing [dict size $classes] \
    [dict get $worst slack]]
close $report
