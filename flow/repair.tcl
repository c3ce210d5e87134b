source flow/open.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR, BOTH CORNERS

repair_timing -setup -repair_tns 100
# Hold waits for the clock tree: on ideal clocks it padded 1,500 paths that the tree's own skew decides.
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS

report_design_area
report_cell_usage
foreach corner {ss ff} {
    puts "TIMING $corner setup wns [worst_slack -max -corner $corner] tns [total_negative_slack -max -corner $corner]"
    puts "TIMING $corner hold wns [worst_slack -min -corner $corner] tns [total_negative_slack -min -corner $corner]"
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS)/6_repair.odb
write_def $::env(RESULTS)/6_repair.def
write_verilog $::env(RESULTS)/6_repair.v
