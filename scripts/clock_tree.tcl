source flow/libraries.tcl

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source tech/rc.tcl
set_propagated_clock [all_clocks]

# A routed database is timed on extracted parasitics, one SPEF a corner (CORNER in the name stands for it).
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner [string map [list CORNER [string toupper $corner]] $::env(CLOCK_SPEF)]
    }
} else {
    estimate_parasitics -placement
}

# Limits in ps
set max_insertion 350.0
set max_skew 80.0
if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
    set max_insertion $::env(CLOCK_MAX_INSERTION)
}
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
    set max_skew $::env(CLOCK_MAX_SKEW)
}

# SINKS BY BRANCH

# A sink is on a gated branch when the way from the clock port to its pin passes a clock gate.
proc clock_sinks {port} {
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
            if {[$master isBlock]} {
                lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $branch macro]
                continue
            }
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $branch register]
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

# Latency of the rising edge, midway between early and late as the port budgets count it.
proc latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set sinks [clock_sinks clk]
set failures 0
foreach corner {ss ff} {
    set groups {}
    set missing 0
    foreach sink $sinks {
        lassign $sink pin branch kind
        set value [latency $pin $corner]
        if {$value eq ""} {
            incr missing
            continue
        }
        dict lappend groups "$kind $branch" $value
        dict lappend groups "all sinks" $value
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        set least [tcl::mathfunc::min {*}$values]
        set most [tcl::mathfunc::max {*}$values]
        set skew [expr {$most - $least}]
        puts [format "CLOCK %s %-16s sinks %5d insertion min %6.1f max %6.1f skew %6.1f ps" $corner $group \
            [llength $values] $least $most $skew]
        if {$corner eq "ss" && $group eq "all sinks"} {
            if {$most > $max_insertion} {
                puts [format "FAIL insertion delay %.1f ps over %.1f ps" $most $max_insertion]
                incr failures
            }
            if {$skew > $max_skew} {
                puts [format "FAIL skew %.1f ps over %.1f ps" $skew $max_skew]
                incr failures
            }
        }
    }
    if {$missing} {
        puts "FAIL $corner: $missing clock pins have no arrival from clk"
        incr failures
    }
}
if {$failures} {
    puts "clock tree check failed"
    exit 1
}
puts [format "clock tree check passed: insertion at most %.0f ps, skew at most %.0f ps at SS" $max_insertion $max_skew]
