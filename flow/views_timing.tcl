# One corner a session, as the models are written.
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/final.odb
read_spef [string map [list CORNER $corner] $::env(DESIGN_SPEF)]

# CONSTRAINTS

# The port budgets are left out, so that each port is timed from the clock edge at the block's pin as a model
# counts it. Everything else of the model's constraints stays.
set ::clock_tree_built 1
foreach command {set_input_delay set_output_delay} {
    rename $command ::kept_$command
    proc $command {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ::kept_$command $command
}
set_propagated_clock [all_clocks]

# PORT TIMING

# Each clock in turn launches every input and captures every output, and only paths of that clock's own group
# count; crossings and paths under set_max_delay are left to the exceptions.
proc worst_path {args} {
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        return $end
    }
    return ""
}

set report [open $::env(VIEW_TIMING) w]
puts $report "corner $corner"
set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set outputs [lmap port [all_outputs] { get_full_name $port }]
foreach name $outputs {
    puts $report [format "%s output load %.3f" $name [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]]
}
set previous ""
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    if {$previous ne ""} {
        unset_input_delay -clock $previous [get_ports $inputs]
        unset_output_delay -clock $previous [get_ports $outputs]
    }
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    set period [get_property [get_clocks $clock] period]

    foreach name $inputs {
        set port [get_ports $name]
        set late [worst_path -from $port -to [get_clocks $clock] -path_delay max]
        if {$late ne "" && [$late path_group_name] eq $clock} {
            puts $report [format "%s input %s setup %.2f" $name $clock [expr {$period - [sta::time_sta_ui [$late slack]]}]]
        }
        set early [worst_path -from $port -to [get_clocks $clock] -path_delay min]
        if {$early ne "" && [$early path_group_name] eq $clock} {
            puts $report [format "%s input %s hold %.2f" $name $clock [expr {-[sta::time_sta_ui [$early slack]]}]]
        }
    }
    foreach name $outputs {
        set port [get_ports $name]
        set late [worst_path -from [get_clocks $clock] -to $port -path_delay max]
        if {$late ne "" && [$late path_group_name] eq $clock} {
            puts $report [format "%s output %s late %.2f" $name $clock [sta::time_sta_ui [$late data_arrival_time]]]
        }
        set early [worst_path -from [get_clocks $clock] -to $port -path_delay min]
        if {$early ne "" && [$early path_group_name] eq $clock} {
            puts $report [format "%s output %s early %.2f" $name $clock [sta::time_sta_ui [$early data_arrival_time]]]
        }
    }
    set previous $clock
}
puts $report "end"
close $report
