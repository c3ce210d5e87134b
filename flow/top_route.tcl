set top_dir $::env(TOP_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TOP_LEF)
read_verilog $top_dir/dpc_top.v
link_design dpc_top
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# FLOORPLAN TABLE

set plan [open $top_dir/top_floorplan.txt]
set pins {}
foreach line [split [read $plan] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        die { lassign $words - die_width die_height }
        block { lassign $words - block_master block_x block_y }
        pin { lappend pins [lrange $words 1 end] }
        "" {}
        default { error "unknown line in top_floorplan.txt: $line" }
    }
}
close $plan

# DIE, BLOCK AND TRACKS

# The core only carries the site that the command asks for; no cell is placed in it.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source tech/tracks.tcl

place_macro -macro_name u_dpc -location [list $block_x $block_y] -orientation R0 -exact
set block [ord::get_db_block]
[$block findInst u_dpc] setPlacementStatus FIRM

# TOP PINS

foreach pin $pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "TOP pins placed [llength $pins], die $die_width x $die_height um, u_dpc at ($block_x, $block_y)"

# ROUTE

# A failed step is logged and the layout is still written, so that the check names the nets that it left open.
# Global routing goes on past overflow, so that a pin out of reach is still tried in detail and shows in the wiring.
set report $top_dir/top_route_drc.rpt
file delete -force $report
set_routing_layers -signal M1-M7
if {[catch {global_route -congestion_report_file $top_dir/top_grt_congestion.rpt -allow_congestion -verbose} message]} {
    puts "ROUTE error in global route: $message"
} elseif {[catch {detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $report} message]} {
    puts "ROUTE error in detailed route: $message"
}

if {[file exists $report]} {
    set file [open $report]
    puts "ROUTE violations [regexp -all -line {^violation type:} [read $file]]"
    close $file
} else {
    puts "ROUTE violations unknown, no report"
}

write_def $top_dir/top_route.def
puts "ROUTE written $top_dir/top_route.def"
