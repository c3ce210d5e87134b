# The abstract must give both supplies with shapes, every signal pin on the die edge, and no shape above M7.
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

set faults {}
set master [[ord::get_db] findMaster dpc]
if {$master eq "NULL"} {
    puts "FAIL no macro dpc in $::env(VIEW_LEF)"
    puts "abstract check failed"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

proc layer_ok {layer} {
    global top_level
    if {[$layer getType] eq "ROUTING"} {
        return [expr {[$layer getRoutingLevel] <= $top_level}]
    }
    if {[$layer getType] eq "CUT"} {
        return [expr {[[$layer getUpperLayer] getRoutingLevel] <= $top_level}]
    }
    return 1
}

# SUPPLY PINS

foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        lappend faults "no $net pin"
        continue
    }
    if {[$mterm getSigType] ne $type} {
        lappend faults "$net is [$mterm getSigType], not $type"
    }
    set shapes 0
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    if {!$shapes} {
        lappend faults "$net has no shapes"
    }
    puts "SUPPLY $net [llength [$mterm getMPins]] ports, shapes by layer: $layers"
}

# SIGNAL PINS

set signals 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {![layer_ok [$box getTechLayer]]} {
                lappend faults "[$mterm getName] has a shape on [[$box getTechLayer] getName]"
            }
            if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
                set on_edge 1
            }
        }
    }
    if {!$on_edge} {
        lappend faults "[$mterm getName] has no shape on the die edge"
    }
}
puts "SIGNAL PINS $signals"

# OBSTRUCTIONS

set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {![layer_ok $layer]} {
        lappend faults "obstruction on [$layer getName]"
    }
    if {[$layer getType] eq "ROUTING"} {
        dict set blocked [$layer getName] 1
    }
}
puts "OBSTRUCTIONS on routing layers [dict keys $blocked]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} {
        lappend faults "no obstruction on $layer, which the block uses"
    }
}

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    puts "abstract check failed"
    exit 1
}
puts "abstract check passed"
