source flow/open.tcl

# PINS OF RELEASE 2.0

# Every signal pin keeps the layer, shape, edge and order that it has in the floorplan of release 1.0, whose pins
# releases 1.1 to 1.4.1 keep. Its place along the edge is scaled to the core of 2.0 and put back on its track,
# so that the station bands, the scan chains and the clock stay where the floorplan wants them. The pin placer alone
# gave another order to the completion and scan ports.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source $::env(PIN_SOURCE_DEF)
set file [open $source]
set text [read $file]
close $file

if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> source_width source_height]} {
    error "$source has no DIEAREA from the origin"
}
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set pitch 48
set offset 12

# Scaled about the core along the edge, since the station bands and the scan sevenths divide the core, then
# snapped to the M4 or M5 track grid
set margin 2160

proc along {value source_size size} {
    global pitch offset margin
    set scaled [expr {$margin + ($value - $margin) * double($size - 2 * $margin) / ($source_size - 2 * $margin)}]
    expr {$offset + $pitch * round(($scaled - $offset) / $pitch)}
}

# Scan chain k starts and ends under the k-th seventh of the core, within 3 um of its centre: such a pin keeps its
# distance from the centre, which scaling would stretch past the 3 um.
proc seventh {value chain source_size size} {
    global pitch offset margin
    set source_centre [expr {$margin + ($chain + 0.5) * ($source_size - 2 * $margin) / 7.0}]
    set centre [expr {$margin + ($chain + 0.5) * ($size - 2 * $margin) / 7.0}]
    set moved [expr {$centre + $value - $source_centre}]
    set track [expr {($moved - $offset) / double($pitch)}]
    expr {$offset + $pitch * int($moved > $centre ? floor($track) : ceil($track))}
}

set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
    error "$source has no PINS section"
}
regexp {PINS (\d+) ;} [string range $text $start [expr {$start + 40}]] -> declared
set pattern {\- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
set copied 0
set seen {}
set taken {}
foreach {all name layer_name x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern [string range $text $start $end]] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of $source is not a port of this design"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pin $name of $source is on unknown layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set distances [list west $x east [expr {$source_width - $x}] south $y north [expr {$source_height - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    switch $edge {
        west {
            set y [along $y $source_height $height]
        }
        east {
            set x [expr {$width - ($source_width - $x)}]
            set y [along $y $source_height $height]
        }
        south {
            if {[regexp {^scan_(in|out)\[([0-6])\]$} $name -> direction chain]} {
                set x [seventh $x $chain $source_width $width]
            } else {
                set x [along $x $source_width $width]
            }
        }
        north {
            set y [expr {$height - ($source_height - $y)}]
            set x [along $x $source_width $width]
        }
    }
    if {[dict exists $taken $edge,$x,$y]} {
        error "pins $name and [dict get $taken $edge,$x,$y] land on one track of the $edge edge"
    }
    dict set taken $edge,$x,$y $name
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    dict set seen $name 1
    incr copied
}
if {$copied != $declared} {
    error "$source declares $declared pins, of which $copied could be read"
}
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial] && ![dict exists $seen [$bterm getName]]} {
        error "port [$bterm getName] has no pin in $source"
    }
}
puts "PINS scaled $copied of $declared from $source to $width x $height"

write_db $::env(RESULTS)/2_pins.odb
write_def $::env(RESULTS)/2_pins.def
