# CLOCK TREE AND SCAN CHAINS, RELEASE 1.2

# The tree is built exactly as in release 1.0: this stage runs flow/cts.tcl up to its constraints after the tree,
# so that both releases share one tree script and that of 1.0 stays as it was frozen.
set cts_file [open flow/cts.tcl]
set cts_text [read $cts_file]
close $cts_file
set tree_end [string first "# CONSTRAINTS AFTER THE TREE" $cts_text]
if {$tree_end < 0} {
    error "flow/cts.tcl has no section CONSTRAINTS AFTER THE TREE"
}
eval [string range $cts_text 0 [expr {$tree_end - 1}]]

# The chains are stitched again along the leaves of the tree.
source flow/scan_restitch.tcl
detailed_placement
check_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {ss ff} {
    puts [format "TIMING tree %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area

write_db $::env(RESULTS)/7_tree.odb
write_def $::env(RESULTS)/7_tree.def
