source flow/open.tcl

# PINS OF RELEASE 2.0

# Every signal pin keeps the layer, shape, edge and order that it has in the floorplan of release 1.0, whose pins
# releases 1.1 to 1.4.1 keep. Its place along the edge is scaled to the outline of 2.0 and put back on its track,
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

# Scaled along the edge, then snapped to the M4 or M5 track grid
proc along {value source_size size} {
    global pitch offset
    expr {$offset + $pitch * round(($value * double($size) / $source_size - $offset) / $pitch)}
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
            set x [along $x $source_width $width]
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
