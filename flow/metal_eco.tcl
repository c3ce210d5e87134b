source flow/open.tcl

# METAL-ONLY CHANGE, RELEASE 1.4.1
# The change of scripts/eco_spares.py on the final database of release 1.4: spare gates and register outputs are
# rewired, and only the nets whose pins changed are routed again. No cell is added, removed, moved or resized.
set block [ord::get_db_block]
source $::env(ECO_SPARES)

proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort $pins
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the database"
    }
    return $inst
}

proc named_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A pin moves from a tie net of its island or a dont_touch instance only with the flag lifted for the move.
proc move_pin {inst pin net_name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    set net [named_net $net_name]
    set old [$iterm getNet]
    set inst_flag [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_flag [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_flag
    }
    $iterm connect $net
    $inst setDoNotTouch $inst_flag
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_state $net]
    }
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental

# REWIRING

# Each split's old net is named before its register moves to the new net, since the spare that drives it from now
# on is named by that net.
foreach split $eco_splits {
    lassign $split name pin raw_net
    move_pin [instance $name] $pin $raw_net
    puts "ECO register [lindex $split 0]/$pin -> $raw_net"
}
foreach move $eco_moves {
    lassign $move name pin net
    move_pin [instance $name] $pin $net
}
foreach spare $eco_spares {
    lassign $spare name master gate pins
    set inst [instance $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO: $name is a [[$inst getMaster] getName], not a $master"
    }
    foreach connection $pins {
        move_pin $inst {*}$connection
    }
    puts "ECO spare $name $gate"
}

foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        error "ECO: net [$net getName] has no pin left"
    }
}
if {[llength [$block getInsts]] != $cells_before} {
    error "ECO: the cell count changed"
}

# WIRES OF TOUCHED NETS

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
}
puts "ECO nets touched: [llength $touched]"
foreach name [lsort $touched] {
    puts "ECO touched $name"
}
global_route -end_incremental

# DETAILED ROUTE

set report $::env(RESULTS)/eco_drc.rpt
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
for {set call 1} {$call < 3 && [violation_count $report] > 0} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
}
puts "ROUTE violations left: [violation_count $report]"
puts "ANTENNA violations after routing: [check_antennas]"

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# TIMING ON EXTRACTED WIRES

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Timing sees the extracted wires only once they are read back as SPEF. These lines are the flow's own; sign-off
# times the layout on its own extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(RESULTS)/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS)/eco.spef
}
foreach corner {ss ff} {
    puts [format "TIMING eco %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set spare_outputs [get_pins [lmap spare $eco_spares {string cat [lindex $spare 0] /Y}]]
report_checks -path_delay max -corner ss -through $spare_outputs -format full_clock_expanded
report_checks -path_delay min -corner ff -through $spare_outputs -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
