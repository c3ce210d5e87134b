source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORE SIZE

# The outline of 2.0 is the size that 52% starting utilization gave its synthesized netlist at 64 entries
# (doc/plan.rst, Release 2.0). Width steps of 0.432 um fit both the site and the M5 pitch; height steps of 2.16 um
# fit both the rows and the M4 pitch.
set core_width 133.488
set core_height 200.880
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A netlist that no longer fits the outline at the planned density stops here, ahead of placement.
set max_utilization 0.56
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    error [format "synthesized area takes %.1f%% of the fixed core, over %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $max_utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source tech/tracks.tcl

# MACRO PLACEMENT

# Facing edges of two macros, or of a macro and the core, are abutted or at least 14 um apart: shorter rows get no taps.
# The gap is kept a little wider so that snapping to the grid cannot take it under 14 um.
set min_gap 14.2
set halo 1.08
set bank_width 8.36
set bank_height 33.6
set log_width 8.93
set log_height 42.0

# Macro origins go on the M4 track pitch in y, so that the macro pins meet the tracks, and on 0.432 um in x.
proc snap {value step} {
    expr {$step * round($value / $step)}
}

proc macro_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

proc place_at {inst x y orientation} {
    global margin
    place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set banks [macro_named {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro$}]
set logs [macro_named {^g_log\\?\[(\d+)\\?\]\.u_log\.u_macro$}]
if {[dict size $banks] != 8 || [dict size $logs] != 4} {
    error "expected 8 scoreboard banks and 4 log macros, found [dict size $banks] and [dict size $logs]"
}

# Station k owns the band k quarters down from the north edge.
set band_height [expr {$core_height / 4.0}]

# Logs of stations 0 and 2 in the west column, 1 and 3 in the east one, each centred on its band
# or pulled flush to the core edge where the gap would be under 14 um.
set log_column_west [snap [expr {0.20 * $core_width}] 0.432]
set log_column_east [snap [expr {$log_column_west + $log_width + $min_gap}] 0.432]
dict for {station inst} $logs {
    set y [snap [expr {$core_height - ($station + 0.5) * $band_height - $log_height / 2}] 0.048]
    if {$y < $min_gap} {
        set y 0
    }
    if {$core_height - $y - $log_height < $min_gap} {
        set y [expr {$core_height - $log_height}]
    }
    set x [expr {$station % 2 ? $log_column_east : $log_column_west}]
    place_at $inst $x $y R0
}

# Banks abut in pairs, 0 on 2 and 4 on 6 in the even column, 1 on 3 and 5 on 7 in the odd one.
# The two columns stand back to back, pins facing outward: even banks R0 to the west, odd banks MY to the east.
set pair_height [expr {2 * $bank_height}]
set free [expr {$core_height - 2 * $pair_height}]
if {$free >= 3 * $min_gap} {
    set north_gap [expr {$free / 3}]
    set south_gap [expr {$free / 3}]
} elseif {$free >= 2 * $min_gap} {
    set north_gap 0
    set south_gap [expr {$free - $min_gap}]
} elseif {$free >= $min_gap} {
    set north_gap 0
    set south_gap 0
} else {
    error [format "core height %.2f um leaves no 14 um channel between the bank pairs" $core_height]
}
set north_pair [snap [expr {$core_height - $north_gap - $pair_height}] 0.048]
set south_pair [snap $south_gap 0.048]
set bank_y [list [expr {$north_pair + $bank_height}] $north_pair [expr {$south_pair + $bank_height}] $south_pair]
set bank_column [snap [expr {$log_column_east + $log_width + $min_gap}] 0.432]
dict for {bank inst} $banks {
    set y [lindex $bank_y [expr {$bank / 2}]]
    if {$bank % 2} {
        place_at $inst [expr {$bank_column + $bank_width}] $y MY
    } else {
        place_at $inst $bank_column $y R0
    }
}

# ROWS AND TAPS

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS

set_routing_layers -signal M2-M7 -clock M4-M7

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Each station's pins face its own band on the west edge, station 0 at the north end, in the port order of the interface.
proc station_ports {station} {
    set names {}
    foreach suffix {req_valid req_desc rel_valid rel_desc req_ready rel_ready grant_valid grant_status grant_dest
                    grant_entry purge_valid purge_dest purge_entry} {
        lappend names {*}[port_names "st${station}_${suffix}*"]
    }
    return $names
}
for {set station 0} {$station < 4} {incr station} {
    set top [expr {$margin + $core_height - $station * $band_height}]
    set bottom [expr {$top - $band_height}]
    set_io_pin_constraint -pin_names [lreverse [station_ports $station]] -group -order
    set_io_pin_constraint -pin_names [station_ports $station] -region [format "left:%.3f-%.3f" $bottom $top]
}

# North edge: trigger and block of each switch port side by side, port 0 at the west end.
set north_ports {}
for {set port 0} {$port < 16} {incr port} {
    lappend north_ports "port_contain\[$port\]" "port_block\[$port\]"
}
set_io_pin_constraint -pin_names $north_ports -group -order
set_io_pin_constraint -pin_names $north_ports \
    -region [format "top:%.3f-%.3f" [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]]

# East edge: the clock and reset at mid-height, the completion port above them.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location [list $die_width $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list $die_width [expr {$middle - 1.0}]] -force_to_die_boundary
set completion_ports [concat cpl_valid cpl_ready [port_names cpl_desc*]]
set_io_pin_constraint -pin_names $completion_ports \
    -region [format "right:%.3f-%.3f" [expr {$middle + 5.0}] [expr {$die_height - 10.0}]]

# South edge: the ring in the middle. Scan chain k of clk starts and ends under the k-th seventh of the core from
# the west, where the stitching lays it; the ring chain and the scan controls sit beside the ring.
set ring_ports [concat ring_clk ring_rst_n ring_in_valid [port_names ring_in_frame*] ring_out_valid [port_names ring_out_frame*]]
set_io_pin_constraint -pin_names $ring_ports -group -order
set_io_pin_constraint -pin_names $ring_ports \
    -region [format "bottom:%.3f-%.3f" [expr {0.30 * $die_width}] [expr {0.70 * $die_width}]]
for {set chain 0} {$chain < 7} {incr chain} {
    set centre [expr {$margin + ($chain + 0.5) * $core_width / 7}]
    set chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set_io_pin_constraint -pin_names $chain_ports -group -order
    set_io_pin_constraint -pin_names $chain_ports -region [format "bottom:%.3f-%.3f" [expr {$centre - 3}] [expr {$centre + 3}]]
}
set_io_pin_constraint -pin_names {scan_en scan_mode scan_in[7] scan_out[7]} \
    -region [format "bottom:%.3f-%.3f" [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3.0 -min_distance 2 -min_distance_in_tracks

report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
