source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The cones of the changed registers, as synthesis built them from the patched RTL, and the gates whose outputs
# take over loads found in the routed netlist. Each file sets eco_cells and eco_targets.
# A file may also set eco_near: cells to be placed beside a named instance.
set all_cells {}
set all_targets {}
set all_near {}
foreach file $::env(ECO_CELLS) {
    set eco_near {}
    source $file
    set all_cells [concat $all_cells $eco_cells]
    set all_targets [concat $all_targets $eco_targets]
    set all_near [concat $all_near $eco_near]
}
set eco_cells $all_cells
set eco_targets $all_targets

# STATE BEFORE THE EDITS

# Every net is remembered by its pins and the places and cells of their instances, so that only the nets that
# the patch touched lose their wires.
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
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# LEAF NETS

# A cone starts at register and kept-cell outputs, found by name, and at input ports. An input port reaches the
# logic through its port buffer, whose output the new cells share.
proc leaf_net {leaf} {
    global block
    lassign $leaf kind name pin
    switch $kind {
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: no instance $name in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO: instance $name has no connected pin $pin"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "ECO: no port $name"
            }
            set sinks [[$bterm getNet] getITerms]
            set buffer [[lindex $sinks 0] getInst]
            if {[llength $sinks] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
                error "ECO: port $name does not drive exactly one port buffer"
            }
            return [[$buffer findITerm Y] getNet]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "ECO: no cone net $name"
            }
            return $net
        }
    }
    error "ECO: unknown leaf $leaf"
}

# NEW CELLS AND NETS

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name in the libraries"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
    foreach connection $pins {
        lassign $connection pin reference
        if {[lindex $reference 0] eq "net" && [$block findNet [lindex $reference 1]] eq "NULL"} {
            odb::dbNet_create $block [lindex $reference 1]
        }
    }
}
foreach cell $eco_cells inst $new_cells {
    foreach connection [lindex $cell 2] {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [leaf_net $reference]
    }
}

# CHANGED REGISTERS AND MOVED LOADS

set old_nets {}
foreach target $eco_targets {
    lassign $target name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no register $name in the database"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [leaf_net $reference]
    puts "ECO input $name/$pin"
}

# SWEEP

# Logic that fed only the old inputs of the changed registers has no load left. It goes, cell by cell, back to
# the first cell that still drives something else.
proc removable {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set swept 0
set work {}
foreach net $old_nets {
    lappend work [$net getName]
}
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![removable $inst]} {
            continue
        }
        set live 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [loads [$other getNet]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend work [[$other getNet] getName]
            }
        }
        puts "ECO swept [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        incr swept
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# PLACEMENT OF THE NEW CELLS

# A cell named in eco_near goes beside its anchor, a register on a timed path that a long stub would slow.
# The trigger cells are not anchored: beside their registers, the input path from port_contain missed hold at
# FF and the shared decoder's net missed the slew limit (trial before run 012).
set anchored {}
foreach near $all_near {
    lassign $near name anchor_name
    set inst [$block findInst $name]
    set anchor [$block findInst $anchor_name]
    if {$inst eq "NULL" || $anchor eq "NULL" || ![$anchor isPlaced]} {
        error "ECO: cannot place $name beside $anchor_name"
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    lappend anchored $inst
}

# Every other new cell starts at the mean place of the placed cells on its nets, in two rounds so that cells
# between new cells follow. All are then legalized with every other cell locked.
foreach round {1 2} {
    foreach inst $new_cells {
        if {[lsearch -exact $anchored $inst] >= 0} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "ECO: no placed neighbour for [$inst getName]"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

puts "ECO cells added [llength $new_cells], swept $swept, net change [expr {[llength [$block getInsts]] - $start_cells}]"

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

set report $::env(RESULTS)/1_patch_drc.rpt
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

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

write_db $::env(RESULTS)/1_patch.odb
write_def $::env(RESULTS)/1_patch.def
write_verilog $::env(RESULTS)/1_patch.v

# TIMING ON EXTRACTED WIRES

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
foreach corner {ss ff} {
    puts [format "TIMING patch %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
