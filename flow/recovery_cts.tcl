source flow/open.tcl

# TIMING REPAIR AFTER THE TREE, RELEASE 1.2

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement

proc report_timing_summary {stage} {
    foreach corner {ss ff} {
        puts [format "TIMING %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
report_timing_summary tree

# HOLD PLAN

# Every end keeps 5 ps of hold in hand, the SRAM inputs too: release 1.0 kept 15 ps more there, for the difference
# between placement estimates and extraction, and padded paths that met hold once routed. The final stage pads
# what sign-off's own parasitics show short.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

# Hold buffers that share a net with a long path cost it setup slack, which a second setup pass takes back.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS

report_timing_summary repaired
report_clock_skew -corner ss
report_checks -path_delay max -corner ss -group_path_count 3 -format end
report_checks -path_delay min -corner ff -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(RESULTS)/7_cts.odb
write_def $::env(RESULTS)/7_cts.def
