set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK DOMAINS

# A register belongs to the clock port that reaches its clock pin through buffers, inverters and clock gates.
proc clock_cell {master} {
    regexp {^(BUF|INV|HB|ICG|CKINV)} $master
}

proc domain_registers {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[clock_cell $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set domains {}
foreach clock {clk ring_clk} {
    foreach inst [domain_registers $clock] {
        set domain_of($inst) $clock
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains $clock $inst
        }
    }
}

# SYNCHRONIZERS

# dpc_sync names its stages meta and sync. A first stage is stitched directly ahead of its second stage,
# so that its output reaches no other flop and no chain ends on it.
set by_name {}
foreach inst [concat {*}[dict values $domains]] {
    dict set by_name [regsub {\$.*$} [$inst getName] {}] $inst
}
set second_of {}
set is_second {}
dict for {name inst} $by_name {
    if {![regexp {^(.*)\.meta(\[\d+\])?$} $name -> prefix bit]} {
        continue
    }
    if {![dict exists $by_name "$prefix.sync$bit"]} {
        error "synchronizer first stage $name has no scan flop $prefix.sync$bit"
    }
    dict set second_of $inst [dict get $by_name "$prefix.sync$bit"]
    dict set is_second [dict get $by_name "$prefix.sync$bit"] 1
}
puts "SCAN synchronizer pairs kept together: [dict size $second_of]"

# ORDER BY LOCATION

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Units are single registers, or a synchronizer's two stages in order, at the first stage's place.
proc units_of {registers} {
    global second_of is_second
    set units {}
    foreach inst $registers {
        if {[dict exists $is_second $inst]} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend members [dict get $second_of $inst]
        }
        lappend units [list {*}[centre $inst] $members]
    }
    return $units
}

# A chain climbs the west half of its slab in strips that alternate direction, then comes down the east half,
# so that it starts and ends at the south edge under its slab.
set strip_height 5.4
proc serpentine {units upward} {
    global strip_height
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set strip [expr {int(floor($y / $strip_height))}]
        if {!$upward} {
            set strip [expr {-$strip}]
        }
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc chain_order {units} {
    set by_x [lsort -real -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]
}

proc register_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# Slabs west to east with equal register counts, one chain each.
proc slabs {units count} {
    set by_x [lsort -real -index 0 $units]
    set total [register_count $units]
    set result {}
    set slab {}
    set taken 0
    foreach unit $by_x {
        lappend slab $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= $total * ([llength $result] + 1) / double($count) && [llength $result] < $count - 1} {
            lappend result $slab
            set slab {}
        }
    }
    lappend result $slab
    return $result
}

# STITCH

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low; that tie and any buffers that served only it are removed.
proc free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch {index units} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    set order {}
    foreach unit [chain_order $units] {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
            lappend order $inst
        }
    }
    free_output $scan_out
    $scan_out connect $net
    puts "SCAN chain $index length [llength $order]"
    return $order
}

# clk takes chains 0 to 6 and ring_clk chain 7.
set clk_slabs [slabs [units_of [dict get $domains clk]] 7]
set stitched {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend stitched {*}[stitch $chain [lindex $clk_slabs $chain]]
}
lappend stitched {*}[stitch 7 [units_of [dict get $domains ring_clk]]]

set unclocked 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists domain_of($inst)]} {
        incr unclocked
    }
}
if {$unclocked} {
    error "$unclocked scan flops are reached by neither clk nor ring_clk"
}

# SCAN ENABLE TREE

# Every 24 scan enables in chain order get a buffer of their own at their centre; repair_design then builds the
# tree above these buffers.
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_index 0
for {set first 0} {$first < [llength $stitched]} {incr first 24} {
    set group [lrange $stitched $first [expr {$first + 23}]]
    set x 0.0
    set y 0.0
    foreach inst $group {
        lassign [centre $inst] inst_x inst_y
        set x [expr {$x + $inst_x / [llength $group]}]
        set y [expr {$y + $inst_y / [llength $group]}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffer_index"]
    set leaf [odb::dbNet_create $block "scan_enable_$buffer_index"]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $leaf
    foreach inst $group {
        [$inst findITerm SE] connect $leaf
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr buffer_index
}
global_connect
puts "SCAN scan_en leaf buffers: $buffer_index"
