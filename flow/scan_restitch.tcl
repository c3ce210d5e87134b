# SCAN CHAINS BY CLOCK LEAF
# Release 1.2. Sourced by flow/recovery_cts.tcl once the tree is built and before timing repair.

# The chains of flow/scan_stitch.tcl follow the placement, so neighbours in a chain often sit on different leaves
# of the tree, and each such link needs hold buffers in mode shift. Here the chains are stitched again, leaf by
# leaf: clk keeps chains 0 to 6 with equal register counts in slabs from west to east, ring_clk keeps chain 7, a
# synchronizer's first stage stays directly ahead of its second, and every chain still starts and ends at its
# scan ports on the south edge, through the port buffers that it had.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc restitch_clock_cell {master} {
    regexp {^(BUF|INV|HB|ICG|CKINV)} $master
}

proc restitch_registers {port} {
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
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $inst
            } elseif {[restitch_clock_cell $master]} {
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

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc restitch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc restitch_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# CHAIN ENDS

# A chain starts on the net that reaches its first scan input from scan_in through buffers, and ends on the input
# pin of the last buffer ahead of scan_out (or the port itself). Both ends and their buffers stay.
set kept_buffers {}
set chain_start {}
set chain_end {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set loads [restitch_loads $net]
        if {[llength $loads] != 1} {
            error "scan_in\[$chain\] reaches [llength $loads] pins where one buffer or scan input was expected"
        }
        set inst [[lindex $loads 0] getInst]
        if {[[[lindex $loads 0] getMTerm] getName] eq "SI"} {
            break
        }
        if {![restitch_buffer $inst]} {
            error "scan_in\[$chain\] reaches [$inst getName], neither a buffer nor a scan input"
        }
        dict set kept_buffers [$inst getName] 1
        set net [[$inst findITerm Y] getNet]
    }
    dict set chain_start $chain $net

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set end ""
    set net [$bterm getNet]
    while 1 {
        set driver [restitch_driver $net]
        if {$driver eq ""} {
            error "scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {![restitch_buffer $inst] || [llength [restitch_loads $net]] + [llength [$net getBTerms]] != 1} {
            break
        }
        dict set kept_buffers [$inst getName] 1
        set end [$inst findITerm A]
        set net [$end getNet]
    }
    dict set chain_end $chain [expr {$end eq "" ? $bterm : $end}]
}

# OLD LINKS

# Every scan input is freed, and the buffers and nets that served only the old links are removed.
proc restitch_sweep {net} {
    global kept_buffers
    set removed 0
    while {$net ne "NULL" && [llength [restitch_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [restitch_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        if {[dict exists $kept_buffers [$inst getName]]} {
            break
        }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            # A register's output that fed only the chain stays unconnected until the new link takes it.
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                $driver disconnect
                odb::dbNet_destroy $net
            }
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

set domains {}
foreach clock {clk ring_clk} {
    dict set domains $clock [restitch_registers $clock]
}
set swept 0
foreach inst [concat {*}[dict values $domains]] {
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    if {$net ne "NULL"} {
        incr swept [restitch_sweep $net]
    }
}
dict for {chain end} $chain_end {
    set net [$end getNet]
    $end disconnect
    if {$net ne "NULL"} {
        incr swept [restitch_sweep $net]
    }
}
puts "SCAN old links removed, with $swept buffers that served only them"

# SYNCHRONIZERS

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

# UNITS AND LEAVES

proc restitch_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A unit is one register, or a synchronizer's two stages, on the first stage's leaf and at its place.
proc restitch_leaves {registers} {
    global second_of is_second
    set leaves {}
    foreach inst $registers {
        if {[dict exists $is_second $inst]} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend members [dict get $second_of $inst]
        }
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf [list {*}[restitch_centre $inst] $members]
    }
    return $leaves
}

proc restitch_size {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

proc restitch_mean {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        set x [expr {$x + [lindex $unit 0]}]
        set y [expr {$y + [lindex $unit 1]}]
    }
    list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]
}

# Units of a leaf in strips of 5.4 um that alternate direction, upward or downward as the chain runs there.
proc restitch_serpentine {units upward} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set strip [expr {int(floor($y / 5.4))}]
        if {!$upward} {
            set strip [expr {-$strip}]
        }
        lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# A group is a leaf, or the part of one that fell into a slab. The groups of a slab climb its west half and come
# down its east half, so that the chain starts and ends at the south edge.
proc restitch_order {groups} {
    set keyed {}
    foreach units $groups {
        lappend keyed [list {*}[restitch_mean $units] $units]
    }
    set by_x [lsort -real -index 0 $keyed]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach item [lsort -real -index 1 [lrange $by_x 0 [expr {$half - 1}]]] {
        lappend ordered {*}[restitch_serpentine [lindex $item 2] 1]
    }
    foreach item [lsort -real -decreasing -index 1 [lrange $by_x $half end]] {
        lappend ordered {*}[restitch_serpentine [lindex $item 2] 0]
    }
    return $ordered
}

# Leaves west to east by their centres fill the slabs in turn; a leaf at a slab's border is split there, so that
# the slabs take equal register counts.
proc restitch_slabs {leaves count} {
    set keyed {}
    dict for {leaf units} $leaves {
        lappend keyed [list [lindex [restitch_mean $units] 0] [lsort -real -index 1 [lsort -real -index 0 $units]]]
    }
    set total 0
    foreach item $keyed {
        incr total [restitch_size [lindex $item 1]]
    }
    set slabs {}
    set groups {}
    set part {}
    set taken 0
    foreach item [lsort -real -index 0 $keyed] {
        foreach unit [lindex $item 1] {
            lappend part $unit
            incr taken [llength [lindex $unit 2]]
            if {[llength $slabs] < $count - 1 && $taken >= $total * ([llength $slabs] + 1) / double($count)} {
                lappend groups $part
                lappend slabs $groups
                set groups {}
                set part {}
            }
        }
        if {[llength $part]} {
            lappend groups $part
            set part {}
        }
    }
    lappend slabs $groups
    return $slabs
}

# STITCH

proc restitch_output {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc restitch_chain {chain units} {
    global chain_start chain_end
    set net [dict get $chain_start $chain]
    set length 0
    set changes 0
    set last_leaf ""
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SI] connect $net
            set net [restitch_output $inst]
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$last_leaf ne "" && $leaf ne $last_leaf} {
                incr changes
            }
            set last_leaf $leaf
            incr length
        }
    }
    [dict get $chain_end $chain] connect $net
    puts "SCAN chain $chain length $length"
    puts "SCAN chain $chain leaf changes $changes"
}

set chain 0
foreach groups [restitch_slabs [restitch_leaves [dict get $domains clk]] 7] {
    restitch_chain $chain [restitch_order $groups]
    incr chain
}
restitch_chain 7 [restitch_order [dict values [restitch_leaves [dict get $domains ring_clk]]]]
