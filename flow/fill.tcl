source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FILL

# Every gap in the rows is filled; the taps stay where the floorplan put them.
# Each flavour needs fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS)/10_fill.odb
write_def $::env(RESULTS)/10_fill.def

# TIMING ON EXTRACTED WIRES

# Shorts are left to the ECO stage and sign-off, so they only warn here.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
foreach corner {ss ff} {
    puts [format "TIMING extracted %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
