source flow/open.tcl

# FINAL STAGE OF RELEASE 1.2: REPAIR AND RECOVERY ON SIGN-OFF'S PARASITICS

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SIGN-OFF PARASITICS

# The slack run of sign-off on the filled database leaves one SPEF a corner; CORNER in the name stands for it.
foreach corner {ss ff} {
    read_spef -corner $corner [string map [list CORNER [string toupper $corner]] $::env(ECO_SPEF)]
}

proc report_timing_summary {stage} {
    foreach corner {ss ff} {
        puts [format "TIMING %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
report_timing_summary signoff
report_check_types -max_slew -max_capacitance -max_fanout -violators

# STATE BEFORE THE EDITS

# Every net is remembered by its pins and the places and cells of their instances, so that only the nets that
# an edit touched lose their wires.
proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    lsort $pins
}

remove_fillers
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_state $net]
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR AND RECOVERY

global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
    repair_timing -setup -repair_tns 100
}

# Where this timer reads the port budgets from an earlier reference register than sign-off does, a release sets
# FINAL_SETUP_MARGIN to repair setup up to that margin here.
if {[info exists ::env(FINAL_SETUP_MARGIN)] && [worst_slack -max] < $::env(FINAL_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(FINAL_SETUP_MARGIN) -repair_tns 100
    report_timing_summary repaired
}

# Setup slack beyond 35 ps at SS is given back as area and power: cells on paths with room are sized down or
# swapped to a slower threshold voltage. The 35 ps leave the 20 ps that release 1.2 keeps for later ECOs after the
# touched nets are routed again. Release 1.3 sets its own margin in RECOVER_SETUP_MARGIN.
set setup_margin 35
if {[info exists ::env(RECOVER_SETUP_MARGIN)]} {
    set setup_margin $::env(RECOVER_SETUP_MARGIN)
}
repair_timing -recover_power 100 -setup_margin $setup_margin
report_timing_summary recovered

# On sign-off's own parasitics 5 ps of hold are kept in hand everywhere, for the top's flat timing. A hold repair
# also pads ends that meet that margin narrowly, so it runs only where some end misses it.
set hold_margin 5
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
} else {
    puts "FINAL hold repair not needed: worst hold [format %.1f [worst_slack -min]] ps"
}

# Only new and resized cells move: the others are locked while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES OF TOUCHED NETS

set touched 0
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
        incr touched
    }
}
puts "ECO nets touched: $touched"
global_route -end_incremental

# DETAILED ROUTE AND FILL

set report $::env(RESULTS)/eco_drc.rpt
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Wires start at M2 as in the main route (V0.M1.AUX.3).
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
for {set call 1} {$call < 3 && [violation_count $report] > 0} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
}
puts "ROUTE violations left: [violation_count $report]"
puts "ANTENNA violations after routing: [check_antennas]"

# Each flavour needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v

# TIMING ON EXTRACTED WIRES

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
report_timing_summary extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
