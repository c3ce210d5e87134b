# Hold at the input ports, group by group, on sign-off's parasitics and constraints of a routed layout (the
# effective SDC of its FF corner in mode func, where each port budget counts from a reference register's clock
# pin): the worst end of each group, the latency of the reference pin, the data path's delay with the hold cells
# on it, and what the end requires (capture latency, uncertainty and hold time).
source flow/libraries.tcl

read_db $::env(PORT_HOLD_DB)
source tech/rc.tcl
read_sdc $::env(PORT_HOLD_SDC)
# 5% on-chip variation on cells and nets, early and late, as sign-off times
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach corner {ss ff} {
    read_spef -corner $corner [string map [list CORNER [string toupper $corner]] $::env(PORT_HOLD_SPEF)]
}

set groups {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[regexp {^(clk|ring_clk|scan_.*|rst_n|ring_rst_n)$} $name]} {
        continue
    }
    regsub {\[\d+\]$} $name {} group
    regsub {^st\d} $group {stN} group
    dict lappend groups $group $port
}

set failures 0
proc port_group_paths {ports} {
    find_timing_paths -from $ports -path_delay min -corner ff -group_path_count 1
}

proc report_group {group ports} {
    global failures
    if {[catch {port_group_paths $ports} path]} {
        puts "FAIL $group: $path ($::errorInfo)"
        incr failures
        return
    }
    if {[llength $path] == 0} {
        puts [format "PORT %-16s ports %3d no timed hold path" $group [llength $ports]]
        return
    }
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set input 0.0
    set cells 0.0
    set hold_cells 0
    set hold_delay 0.0
    set last 0.0
    set first 1
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$first} {
            set input $arrival
            set first 0
        } else {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && [regexp {^hold} [get_name $cell]] && [get_property $pin direction] eq "output"} {
                incr hold_cells
                set hold_delay [expr {$hold_delay + $arrival - $last}]
            }
        }
        set last $arrival
    }
    set required [expr {$last - $slack}]
    puts [format "PORT %-16s ports %3d worst %-22s to %-44s slack %6.1f ps: arrival %6.1f (input %5.1f, hold cells %d, %5.1f ps) required %6.1f" \
        $group [llength $ports] $start $end $slack $last $input $hold_cells $hold_delay $required]
    if {$slack < 0} {
        incr failures
    }
}

dict for {group ports} $groups {
    if {[catch {report_group $group $ports} message]} {
        puts "FAIL $group: $message"
        incr failures
    }
}
puts "port hold report: [dict size $groups] input groups at FF, $failures not reported or with negative slack"
if {$failures} {
    exit 1
}
