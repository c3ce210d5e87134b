# CLOCK TREE AND SCAN CHAINS, RELEASE 1.2

# The tree of flow/cts.tcl (release 1.0), with larger register clusters at the leaves, and the scan chains stitched
# again along its leaves ahead of timing repair.
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The trunk and the H-tree above the taps reach no register, so they take the clock layers.
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement

# MACRO CLOCK PINS

# The SRAM clock pins leave the clock net while the tree is built, so that the builder puts them on no tree of
# their own; they are hung on the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "CLOCK macro clock pins taken off clk: [llength $macro_clock_pins]"

# TRUNK AND H-TREE

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_y [expr {[$clock_pin_box yCenter] / double($dbu)}]

# The buffer that drives net NAME is NAME_buffer: a netlist cannot give an instance and a net one name.
proc clock_buffer {name master x y input_net} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
    set output_net [odb::dbNet_create $block $name]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output_net
}

# The root buffer stands at the clock pin on the east edge, and the trunk runs west at the pin's height to the
# centre tap.
set trunk_net [clock_buffer clock_trunk BUFx16f_ASAP7_75t_SL [expr {$core_right - 4.0}] $clock_y $clock_net]
set htree_net [clock_buffer clock_htree BUFx16f_ASAP7_75t_SL $centre_x $centre_y $trunk_net]

# The centre tap drives one H of wire to the four quadrant taps, each a quarter of the core from the centre.
set quarter_x [expr {($core_right - $core_left) / 4}]
set quarter_y [expr {($core_top - $core_bottom) / 4}]
set tap_nets {}
foreach {quadrant dx dy} {north_west -1 1 north_east 1 1 south_west -1 -1 south_east 1 -1} {
    dict set tap_nets $quadrant [clock_buffer clock_tap_$quadrant BUFx16f_ASAP7_75t_SL \
        [expr {$centre_x + $dx * $quarter_x}] [expr {$centre_y + $dy * $quarter_y}] $htree_net]
}

# Double spacing only: wider wires on this stack are written as taper, since the cuts under them are not as wide.
create_ndr -name clock_trunk -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
assign_ndr -ndr clock_trunk -net [$htree_net getName]

# SINKS TO TAPS

# Registers and clock gates go to the tap of their quadrant.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_buffer"} {
        lappend sinks $iterm
    }
}
set gated_nets {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set north [expr {[$box yCenter] / double($dbu) >= $centre_y}]
    set east [expr {[$box xCenter] / double($dbu) >= $centre_x}]
    set quadrant [expr {$north ? "north" : "south"}]_[expr {$east ? "east" : "west"}]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $quadrant]
    dict incr sink_count $quadrant
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}
dict for {quadrant count} $sink_count {
    puts "CLOCK tap $quadrant sinks $count"
}
puts "CLOCK gated nets: [llength $gated_nets]"
detailed_placement

# TREES BELOW THE TAPS

# The gated nets are built first and the tap nets after them, so that each tap tree sees the delay behind its
# clock gates and balances the gated branches against the free ones. Every gated net is listed, because the
# builder leaves a net behind a clock gate unbuilt unless it is named.

# SLVT clock cells take about a sixth off each stage, which the insertion limit needs with an east entry.
# Release 1.2 fills the register clusters at the leaves up to 64 sinks within 60 um: the tree of 1.0
# built leaves of about 20 sinks, and its buffers drew a tenth of the block's power in the workload.
set tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set leaf_options [list -sink_clustering_size 64 -sink_clustering_max_diameter 60]
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list $tree_cells -apply_ndr none -max_skew 40 {*}$leaf_options

# ring_clk gets its own small tree in the same call; sign-off wants a buffer between its port and the registers.
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap net [dict values $tap_nets] {$net getName}] [$ring_net getName]] \
    -root_buf BUFx12_ASAP7_75t_SL -buf_list $tree_cells -apply_ndr none -max_skew 40 {*}$leaf_options

# MACROS ON THE REGISTER TREE

# A macro clock pin loads as much as fifty register pins, so each macro gets a leaf buffer of its own. It hangs on
# the parent net of the nearest leaf of a free branch, at the depth of the register leaves.
proc free_leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            incr registers
        } elseif {[regexp {^BUF} [$master getName]]} {
            lappend leaves {*}[free_leaf_nets [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set leaf_drivers {}
foreach net [dict values $tap_nets] {
    foreach leaf [free_leaf_nets $net] {
        lappend leaf_drivers [driver_of $leaf]
    }
}
set pins_of_macro {}
foreach iterm $macro_clock_pins {
    dict lappend pins_of_macro [$iterm getInst] $iterm
}
set macro_index 0
dict for {macro pins} $pins_of_macro {
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        set box [$iterm getBBox]
        set x [expr {$x + [$box xCenter] / double($dbu) / [llength $pins]}]
        set y [expr {$y + [$box yCenter] / double($dbu) / [llength $pins]}]
    }
    set best ""
    foreach driver $leaf_drivers {
        set box [$driver getBBox]
        set distance [expr {abs([$box xCenter] / double($dbu) - $x) + abs([$box yCenter] / double($dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent_net [[$best findITerm A] getNet]
    set macro_net [clock_buffer clock_macro_$macro_index BUFx12_ASAP7_75t_SL $x $y $parent_net]
    foreach iterm $pins {
        $iterm connect $macro_net
    }
    puts [format "CLOCK %s on %s beside %s, %.1f um away" [$macro getName] [$parent_net getName] [$best getName] \
        $best_distance]
    incr macro_index
}
detailed_placement

# TAPS BALANCED

# The builder balances each tap on its own, and a quadrant without clock gates ends far earlier than the others.
# Delay buffers go in ahead of the earliest tap, one at a time, while the spread of the middles of the four
# latency ranges shrinks by it.
proc sink_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pins {*}[sink_clock_pins [$out getNet]]
                }
            }
        }
    }
    return $pins
}

proc latency_middle {pins} {
    set values {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
        if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
            lappend values [expr {($early + $late) / 2}]
        }
    }
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

set_propagated_clock [all_clocks]
set tap_pins {}
dict for {quadrant net} $tap_nets {
    dict set tap_pins $quadrant [lsort -unique [sink_clock_pins $net]]
}
set delay_count 0
set step 25.0
set last_quadrant ""
for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set middles {}
    dict for {quadrant pins} $tap_pins {
        dict set middles $quadrant [latency_middle $pins]
    }
    set ranked [lsort -real -stride 2 -index 1 $middles]
    lassign $ranked earliest earliest_time
    set latest_time [lindex $ranked end]
    puts [format "CLOCK taps round %d: %s" $round [join [lmap {quadrant time} $ranked {format "%s %.1f" $quadrant $time}] ", "]]
    if {$last_quadrant ne ""} {
        set step [expr {[dict get $middles $last_quadrant] - $last_time}]
    }
    set next_time [lindex $ranked 3]
    set delayed_time [expr {$earliest_time + $step}]
    set spread [expr {$latest_time - $earliest_time}]
    set delayed_spread [expr {max($latest_time, $delayed_time) - min($next_time, $delayed_time)}]
    if {[info exists ::env(TREE_BALANCE)] && $::env(TREE_BALANCE) eq "latest"} {
        # With two quadrants early together, one delay leaves the spread as it is: each round moves the earliest
        # toward the latest instead, while that brings it closer.
        if {abs($latest_time - $delayed_time) > $spread - 2.0} {
            break
        }
    } elseif {$delayed_spread > $spread - 2.0} {
        break
    }
    set last_quadrant $earliest
    set last_time $earliest_time
    set tap [$block findInst clock_tap_${earliest}_buffer]
    set box [$tap getBBox]
    set delay_net [clock_buffer clock_delay_$delay_count BUFx4_ASAP7_75t_SL \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [[$tap findITerm A] getNet]]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $delay_net
    incr delay_count
}
puts "CLOCK delay buffers ahead of the taps: $delay_count"
detailed_placement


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
