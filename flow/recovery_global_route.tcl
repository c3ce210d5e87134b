source flow/open.tcl

# GLOBAL ROUTE OF RELEASE 1.2

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PIN EDGES OF THE SCOREBOARD BANKS

# The register file's signal pins stand 0.144 um apart on M4, each within 0.024 um of a supply rail of the macro.
# Reached by a via from M5, a pin gets an M4 patch that runs into the rail, and detailed routing ended with 2,893
# violations at these edges. M5 is blocked over a 0.3 um strip along the pin edge, so that every pin is reached
# on M4 from outside the macro.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set strip [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set left [$box xMin]
    } else {
        set left [expr {[$box xMax] - $strip}]
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $left [$box yMin] [expr {$left + $strip}] [$box yMax]
}

# GLOBAL ROUTE

# Signals use M2 to M7; the trunk, the H-tree and the upper tree levels stay on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_report_file $::env(RESULTS)/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

proc report_timing_summary {stage} {
    foreach corner {ss ff} {
        puts [format "TIMING %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
report_timing_summary routed

# ANTENNAS

repair_antennas -ratio_margin 30
puts "ANTENNA violations after repair: [check_antennas]"

# TIMING REPAIR ON GLOBAL ROUTES

global_route -start_incremental
repair_design
# Release 1.2 keeps no extra hold in hand at the SRAM inputs here: the final stage pads what sign-off's own
# parasitics show short, which pads fewer paths than a margin for the difference between estimates.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

# REPORTS

report_timing_summary repaired
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULTS)/8_grt.odb
write_guides $::env(RESULTS)/8_grt.guide
