source flow/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# CLOCK TREE

# The skew bound keeps the builder from trading skew for slack; gated branches are balanced with the free ones.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -max_skew 40
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION DELAY AND SKEW BY BRANCH

# A register is on a gated branch when its clock pin is reached through a clock gate.
proc clock_pins {port} {
    set found {}
    set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] free]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net branch
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
                lappend found [list "[$inst getName]/$pin" $branch [expr {[$master isBlock] ? "macro" : "register"}]]
                continue
            }
            set next $branch
            if {[string match ICG* [$master getName]]} {
                set next gated
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] $next]
                }
            }
        }
    }
    return $found
}

proc latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set sinks [clock_pins clk]
foreach corner {ss ff} {
    set groups {}
    foreach sink $sinks {
        lassign $sink pin branch kind
        set value [latency $pin $corner]
        if {$value ne ""} {
            dict lappend groups "$kind $branch" $value
            dict lappend groups "all registers" {*}[expr {$kind eq "register" ? $value : {}}]
        }
    }
    dict for {group values} $groups {
        if {![llength $values]} {
            continue
        }
        set least [tcl::mathfunc::min {*}$values]
        set most [tcl::mathfunc::max {*}$values]
        puts [format "CLOCK %s %-16s sinks %5d insertion min %6.1f max %6.1f skew %6.1f ps" $corner $group \
            [llength $values] $least $most [expr {$most - $least}]]
    }
}
report_clock_skew -corner ss
report_clock_latency -corner ss

report_checks -path_delay max -corner ss -group_path_count 3 -format end
foreach corner {ss ff} {
    puts "TIMING $corner setup wns [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner]"
    puts "TIMING $corner hold wns [worst_slack -min -corner $corner] tns [total_negative_slack -min -corner $corner]"
}

write_db $::env(RESULTS)/7_cts.odb
write_def $::env(RESULTS)/7_cts.def

# CONGESTION ESTIMATE

# A global route of the trial gives the overflow that detailed routing will face; it is not saved.
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS)/7_cts_congestion.rpt
