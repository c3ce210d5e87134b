source flow/open.tcl

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# The grid of 1.x on the outline of 2.0: the dense bands keep their length and move with the middle of the die and
# the bank column, and the sparse bands take the extra height and width, so each layer's share of tracks falls.
# Every M6 and M7 strap is 0.544 um wide, with VDD and VSS of a pair 0.64 um apart centre to centre.
# M5 has no such limit and takes wide straps at twice the former density.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.072 -pitch 2.688 -offset 0.912

# An M3 strap lies under each M5 strap, centre on centre, and takes the rails up in place of the stacked M2 to M5
# vias, which the M4 straps would cut off. It is kept narrow, 10.4% of the M3 tracks: at 0.306 um the cells beneath
# lost their M3 access and detailed routing stalled at about 140 M2 violations, for 0.07% less drop.
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.486 -pitch 2.688 -offset 0.912

# M4 carries the west to east current beside M6. Pairs of 0.408 um straps stand every 2.304 um (48 tracks) over the
# middle band and every 5.76 um (120 tracks) towards the north and south edges. Offsets and pitches are whole tracks.
add_pdn_stripe -grid core -layer M4 -width 0.408 -spacing 0.072 -pitch 5.76 -offset 0.972 -number_of_straps 9
add_pdn_stripe -grid core -layer M4 -width 0.408 -spacing 0.072 -pitch 2.304 -offset 53.964 -number_of_straps 41
add_pdn_stripe -grid core -layer M4 -width 0.408 -spacing 0.072 -pitch 5.76 -offset 151.788 -number_of_straps 9

# Bands keep the strap centres on the same track phase: every offset and pitch is a whole number of tracks.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 6.4 -offset 0.912 -number_of_straps 8 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 3.52 -offset 50.384 -number_of_straps 29 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 6.4 -offset 152.4 -number_of_straps 8 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 6.4 -offset 1.04 -number_of_straps 5 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 3.2 -offset 33.744 -number_of_straps 20 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 7.04 -offset 100.24 -number_of_straps 5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The generated M6 to M7 cuts stand closer than the V6 spacing rule allows; 0.078 um keeps 0.046 um between cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS

# The SRAM supply rails run on M4 and reach the core grid through M5 straps over the macro.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram7_256x34} -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -dont_add_pins

# SUPPLY PINS

# The switch reaches the block only at its edges, so the supply pins are the ends of the M7 straps on the north
# and south edges and the ends of the M6 straps on the west and east edges, never the whole strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_depth [expr {[$block getDefUnits] * 1}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set ends {}
            if {$layer eq "M7"} {
                if {[$box yMax] == [$die yMax]} {
                    lappend ends [list [$box xMin] [expr {[$box yMax] - $pin_depth}] [$box xMax] [$box yMax]]
                }
                if {[$box yMin] == [$die yMin]} {
                    lappend ends [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $pin_depth}]]
                }
            } elseif {$layer eq "M6"} {
                if {[$box xMin] == [$die xMin]} {
                    lappend ends [list [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_depth}] [$box yMax]]
                }
                if {[$box xMax] == [$die xMax]} {
                    lappend ends [list [expr {[$box xMax] - $pin_depth}] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach end $ends {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] {*}$end
                $bpin setPlacementStatus FIRM
            }
        }
    }
    puts "SUPPLY PINS $net_name [llength [$bterm getBPins]]"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/3_pdn.odb
write_def $::env(RESULTS)/3_pdn.def
