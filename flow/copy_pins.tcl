source flow/open.tcl

# PINS OF RELEASE 1.1, RELEASE 1.2

# Release 1.2 is a drop-in for release 1.1, so every signal pin takes the layer, shape and place that it has in the
# floorplan of release 1.0, whose pins 1.1 keeps (its frozen check). The pin placer of the floorplan stage places
# them by the netlist's connections, and the netlist of 1.1 moved 178 pins and changed the order of three.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source $::env(PIN_SOURCE_DEF)
set file [open $source]
set text [read $file]
close $file

set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
    error "$source has no PINS section"
}
regexp {PINS (\d+) ;} [string range $text $start [expr {$start + 40}]] -> declared
set pattern {\- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
set copied 0
set seen {}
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
puts "PINS copied $copied of $declared from $source"

write_db $::env(RESULTS)/2_pins.odb
write_def $::env(RESULTS)/2_pins.def
