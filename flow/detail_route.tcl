source flow/open.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE

# A call that ends with a few violations is followed by another, which goes on from the wires that are sound.
proc violation_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Signal wires start at M2, so M1 carries only the ways into pins. A wire on M1 that crosses the horizontal stub of
# a pin overruns the V0 under it on all four sides, which the kit's rule V0.M1.AUX.3 forbids.
set report $::env(RESULTS)/9_route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
for {set call 1} {$call < 3 && [violation_count $report] > 0} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report
}
puts "ROUTE violations left: [violation_count $report]"
puts "ANTENNA violations after routing: [check_antennas]"

write_db $::env(RESULTS)/9_route.odb
