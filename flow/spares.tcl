source flow/open.tcl

# SPARE ISLANDS, RELEASE 1.4
# Islands of one fixed mix of gates and flops, spread over the standard-cell area so that a later metal-only
# change finds spares near any cell. The kit, its count, the pitch and the reach are derived in doc/plan.rst.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set island_kit {
    inv   INVx2_ASAP7_75t_L    8
    buf   BUFx4_ASAP7_75t_L    2
    nand  NAND2x1_ASAP7_75t_L  6
    nor   NOR2x1_ASAP7_75t_L   6
    aoi   AOI21x1_ASAP7_75t_L  2
    oai   OAI21x1_ASAP7_75t_L  2
    aoib  AOI22x1_ASAP7_75t_L  1
    oaib  OAI22x1_ASAP7_75t_L  1
    xor   XOR2x1_ASAP7_75t_L   1
    flop  SDFHx1_ASAP7_75t_L   2
}
set tie_master TIELOx1_ASAP7_75t_L
set ties_per_island 4

# Legalization moves a cell by up to a few microns, so islands are placed to reach every cell from 17 um, below
# the 20 um that the final layout must meet.
set island_reach 17.0

# FREE SPACE

# Row area, less macros, blockages and placed cells, in bins of 2 um. The bins are filled once from the database
# and then queried for each island.
set bin [expr {2.0 * $dbu}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {int(ceil(([$core xMax] - $core_x0) / $bin))}]
set rows [expr {int(ceil(([$core yMax] - $core_y0) / $bin))}]

proc add_box {array_name x0 y0 x1 y1 sign} {
    upvar $array_name area
    global bin core_x0 core_y0 columns rows
    set first_column [expr {max(0, int(($x0 - $core_x0) / $bin))}]
    set last_column [expr {min($columns - 1, int(($x1 - 1 - $core_x0) / $bin))}]
    set first_row [expr {max(0, int(($y0 - $core_y0) / $bin))}]
    set last_row [expr {min($rows - 1, int(($y1 - 1 - $core_y0) / $bin))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set bx0 [expr {$core_x0 + $column * $bin}]
        set width [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set by0 [expr {$core_y0 + $row * $bin}]
            set height [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
            if {$width > 0 && $height > 0} {
                set key $column,$row
                if {![info exists area($key)]} {
                    set area($key) 0.0
                }
                set area($key) [expr {$area($key) + $sign * double($width) * $height}]
            }
        }
    }
}

array set free {}
array set logic {}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_box free [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
set macro_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        add_box free [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
    } elseif {[$inst isPlaced]} {
        add_box free [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            add_box logic [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    add_box free [$box xMin] [$box yMin] [$box xMax] [$box yMax] -1
}

set island_area 0.0
set island_cells 0
foreach {kind master count} $island_kit {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "SPARE no cell $master in the libraries"
    }
    set island_area [expr {$island_area + $count * [$cell getWidth] * double([$cell getHeight])}]
    incr island_cells $count
}
set tie [$db findMaster $tie_master]
set island_area [expr {$island_area + $ties_per_island * [$tie getWidth] * double([$tie getHeight])}]

# Free area of the 6 um square around a bin
proc window_area {column row} {
    global free
    set area 0.0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {[info exists free($key)]} {
                set area [expr {$area + $free($key)}]
            }
        }
    }
    return $area
}

# The bin with the most free area around it within the radius, nearest first among equals; the square around it
# must hold twice an island.
proc free_bin {x y radius} {
    global free bin core_x0 core_y0 columns rows island_area
    set centre_column [expr {int(($x - $core_x0) / $bin)}]
    set centre_row [expr {int(($y - $core_y0) / $bin)}]
    set span [expr {int(ceil($radius / $bin))}]
    set best ""
    set best_area [expr {2.0 * $island_area}]
    set best_distance 0
    for {set column [expr {$centre_column - $span}]} {$column <= $centre_column + $span} {incr column} {
        for {set row [expr {$centre_row - $span}]} {$row <= $centre_row + $span} {incr row} {
            if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows || ![info exists free($column,$row)]} {
                continue
            }
            set distance [expr {hypot($column - $centre_column, $row - $centre_row)}]
            if {$distance * $bin > $radius} {
                continue
            }
            set area [window_area $column $row]
            if {$area > $best_area || ($area == $best_area && $best ne "" && $distance < $best_distance)} {
                set best [list $column $row]
                set best_area $area
                set best_distance $distance
            }
        }
    }
    return $best
}

# ISLAND SITES

# A greedy cover: the bin whose square holds twice an island and that reaches the most logic bins not yet reached
# takes the next island, until every bin that holds logic is reached. Distances run from bin centre to bin centre,
# with half a bin diagonal kept back for the cells inside a bin.
set radius [expr {$island_reach * $dbu / $bin - sqrt(0.5)}]
set span [expr {int(floor($radius))}]
set offsets {}
for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
        if {hypot($dx, $dy) <= $radius} {
            lappend offsets $dx $dy
        }
    }
}

array set gain {}
foreach key [lsort [array names free]] {
    lassign [split $key ,] column row
    if {[window_area $column $row] < 2.0 * $island_area} {
        continue
    }
    set count 0
    foreach {dx dy} $offsets {
        if {[info exists logic([expr {$column + $dx}],[expr {$row + $dy}])]} {
            incr count
        }
    }
    set gain($key) $count
}
set candidates [lsort [array names gain]]

set sites {}
array set reached {}
while {1} {
    set best ""
    set best_gain 0
    foreach key $candidates {
        if {[info exists gain($key)] && $gain($key) > $best_gain} {
            set best $key
            set best_gain $gain($key)
        }
    }
    if {$best eq ""} {
        break
    }
    lassign [split $best ,] column row
    lappend sites [list $column $row]
    set free($best) [expr {$free($best) - $island_area}]

    foreach {dx dy} $offsets {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists logic($key)] || [info exists reached($key)]} {
            continue
        }
        set reached($key) 1
        lassign [split $key ,] logic_column logic_row
        foreach {ex ey} $offsets {
            set neighbour [expr {$logic_column + $ex}],[expr {$logic_row + $ey}]
            if {[info exists gain($neighbour)]} {
                incr gain($neighbour) -1
            }
        }
    }

    # The island's area leaves the squares around it; a square that can no longer hold another drops out.
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {[info exists gain($key)] && [window_area {*}[split $key ,]] < 2.0 * $island_area} {
                unset gain($key)
            }
        }
    }
}

set unreached [expr {[array size logic] - [array size reached]}]
if {$unreached > 0} {
    error "SPARE $unreached bins of logic are beyond $island_reach um of every island site"
}
puts "SPARE islands [llength $sites], every bin of logic within $island_reach um"

# SPARE CELLS

# Every gate input and the flops' data inputs are tied low, shared over a few tie cells an island. Gates and ties
# are dont_touch. The flops stay free, because the tree builder must hang them on the clock, and join the scan
# enable tree and the chains like every register.
proc nearest_scan_enable {x y} {
    global block
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {[string match scan_enable_buffer_* [$inst getName]]} {
            set box [$inst getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$distance < $best_distance} {
                set best [[$inst findITerm Y] getNet]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "SPARE no scan enable buffer"
    }
    return $best
}

set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
set index 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
    lassign $site column row
    set x [expr {round($core_x0 + ($column + 0.5) * $bin)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $bin)}]
    set island [format spare_%02d $index]
    incr index

    set tie_nets {}
    for {set tie_index 0} {$tie_index < $ties_per_island} {incr tie_index} {
        set inst [odb::dbInst_create $block $tie ${island}_tie_$tie_index]
        set net [odb::dbNet_create $block ${island}_low_$tie_index]
        [$inst findITerm L] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend tie_nets $net
    }

    set pin_index 0
    set scan_enable [nearest_scan_enable $x $y]
    foreach {kind master count} $island_kit {
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${island}_${kind}_$number]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK {
                        $iterm connect $clock_net
                    }
                    SE {
                        $iterm connect $scan_enable
                    }
                    SI {
                    }
                    default {
                        $iterm connect [lindex $tie_nets [expr {$pin_index % $ties_per_island}]]
                        incr pin_index
                    }
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr spare_count
        }
    }
}
global_connect
puts "SPARE cells [expr {$spare_count}] in [llength $sites] islands of $island_cells, ties [expr {$ties_per_island * [llength $sites]}]"

# SCAN CHAINS

# Each spare flop goes into a chain ahead of a register of clk whose scan input comes straight from another
# register, so that no chain end and no synchronizer pair is split: the nearest such register on a chain that is
# still short, so that the chains of clk keep lengths within one of each other. The tree stage stitches the chains
# again along the clock leaves.
proc next_scan_input {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The registers of each chain, from scan_in through buffers and inverters to scan_out
proc chain_registers {chain} {
    set block [ord::get_db_block]
    set registers {}
    set next [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $next] == 1} {
        lappend registers [lindex $next 0]
        set next [next_scan_input [[[lindex $next 0] findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
        error "SPARE chain $chain forks after [llength $registers] registers"
    }
    return $registers
}

set clock_chains {0 1 2 3 4 5 6}
set total 0
foreach chain $clock_chains {
    foreach inst [chain_registers $chain] {
        dict set chain_of [$inst getName] $chain
    }
    dict set length $chain [llength [chain_registers $chain]]
    incr total [dict get $length $chain]
}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop_} [$inst getName]]} {
        lappend spare_flops $inst
    }
}
incr total [llength $spare_flops]
set longer [expr {$total % [llength $clock_chains]}]
foreach chain [lsort -command {apply {{a b} {
    expr {[dict get $::length $b] - [dict get $::length $a]}
}}} $clock_chains] {
    set target [expr {$total / [llength $clock_chains] + ($longer > 0 ? 1 : 0)}]
    incr longer -1
    dict set quota $chain [expr {$target - [dict get $length $chain]}]
}

proc scan_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

set hosts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $chain_of $name] || [regexp {sync} $name]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        continue
    }
    set driver [scan_driver [$inst findITerm SI]]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "QN" || [string match *sync* [[$driver getInst] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend hosts [list [$box xCenter] [$box yCenter] $inst [dict get $chain_of $name]]
}

foreach inst $spare_flops {
    lassign [$inst getLocation] x y
    set best -1
    set best_distance Inf
    set index 0
    foreach host $hosts {
        lassign $host host_x host_y host_inst chain
        set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
        if {$distance < $best_distance && [dict get $quota $chain] > 0} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "SPARE no register to stitch [$inst getName] ahead of"
    }
    lassign [lindex $hosts $best] host_x host_y host chain
    set hosts [lreplace $hosts $best $best]
    dict incr quota $chain -1
    set host_input [$host findITerm SI]
    set link [$host_input getNet]
    set net [odb::dbNet_create $block [$inst getName]_scan]
    [$inst findITerm SI] connect $link
    [$inst findITerm QN] connect $net
    $host_input disconnect
    $host_input connect $net
}

# Chain lengths, for the scan flush of this stage
for {set chain 0} {$chain < 8} {incr chain} {
    puts "SCAN chain $chain length [llength [chain_registers $chain]]"
}
puts "SPARE flops stitched into the chains: [llength $spare_flops]"

# LEGALIZATION

# Only the islands move into free sites; the cells around them stay where repair left them when the bin has room.
detailed_placement
check_placement

foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_low_} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

report_design_area
write_db $::env(RESULTS)/6_spares.odb
write_def $::env(RESULTS)/6_spares.def
write_verilog $::env(RESULTS)/6_spares.v
