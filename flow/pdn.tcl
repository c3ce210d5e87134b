source flow/open.tcl

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Strap centres sit on routing tracks, VDD and VSS of a pair 0.64 um (M7) and 0.384 um (M6) apart centre to centre.
# M7 pairs every 4.992 um block 21 of 78 tracks and M6 pairs every 3.072 um block 13 of 48 tracks,
# under the 30% that the specification allows on either layer.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.912
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.072 -offset 0.912 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 4.992 -offset 1.04 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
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
