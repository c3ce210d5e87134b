read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About 900 pixels on the long side of the die, unless a scale is asked for
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / $dbu}]
set resolution [format %.3f [expr {$long_side / 900.0}]]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}

# The viewer skips cells less than about a pixel high, so a coarser scale loses the placement.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
if {$resolution > $row_height} {
    puts "Warning: at $resolution um a pixel the $row_height um cell rows will not be drawn."
}
file delete -force $::env(PICTURE)

# Highlights, labels and display controls are refused without the GUI, so the drawing runs in an
# offscreen GUI session that closes again when the script is done.
gui::show {
    # CLOCK NETS AND THEIR DRIVERS
    set clock_nets 0
    set clock_cells 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        gui::highlight_net [$net getName] 0
        incr clock_nets
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
                gui::highlight_inst [$inst getName] 3
                incr clock_cells
            }
        }
    }
    puts "picture: $clock_nets clock nets, $clock_cells clock tree cells highlighted"
    if {$clock_nets == 0} {
        error "no net of type CLOCK in $::env(PICTURE_DEF)"
    }

    # MACRO LABELS
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        regsub {^g_} [lindex [split [$inst getName] .] 0] {} name
        add_label -position [list $x $y] -anchor center -color white -size 8 [string map {\\ {} [ {} ] {}} $name]
    }

    # SPARE ISLANDS
    # Only where asked for: each spare cell in the highlight group of its own.
    if {[info exists ::env(PICTURE_SPARES)]} {
        set spares 0
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                gui::highlight_inst [$inst getName] $::env(PICTURE_SPARES)
                incr spares
            }
        }
        puts "picture: $spares spare cells highlighted"
        if {$spares == 0} {
            error "no spare cell in $::env(PICTURE_DEF)"
        }
    }

    # DISPLAY
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach physical {Fill\ cell Welltap Endcap Antenna} {
        gui::set_display_controls "Instances/Physical/$physical" visible false
    }
    gui::set_display_controls "Misc/Instances/Names" visible false

    save_image -resolution $resolution $::env(PICTURE)
} false

if {![file exists $::env(PICTURE)]} {
    error "no picture was written to $::env(PICTURE)"
}
