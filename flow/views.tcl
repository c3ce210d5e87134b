# One corner a session: with several loaded, the fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(VIEWS)/dpc_$corner.spef

# TIMING MODEL AND ABSTRACT

write_timing_model -library_name dpc_$corner -cell_name dpc $::env(VIEWS)/dpc_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/dpc.lef
}
