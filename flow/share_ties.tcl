source flow/open.tcl

# TIE CELLS SHARED, RELEASE 1.2

# The repair of design rules gives every constant pin a tie cell of its own: 512 of the 552 hold the write masks
# of the scoreboard banks high. Here tie cells of one kind whose loads lie within 10 um of a kept tie cell
# (Manhattan, centre to centre) are merged into it. The merged nets are set dont_touch, so that later repairs keep
# them whole.
set share_distance 10.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit [expr {$share_distance * $dbu}]

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "tie cell [$inst getName] has no output"
}

set kinds {}
foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> kind]} {
        set box [$inst getBBox]
        dict lappend kinds $kind [list [$box xCenter] [$box yCenter] $inst]
    }
}

# Ties are taken south to north, then west to east; each joins the first kept tie within reach.
set kept 0
set removed 0
dict for {kind ties} $kinds {
    set leaders {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $ties]] {
        lassign $item x y inst
        set leader ""
        foreach candidate $leaders {
            lassign $candidate leader_x leader_y leader_inst
            if {abs($x - $leader_x) + abs($y - $leader_y) <= $limit} {
                set leader $leader_inst
                break
            }
        }
        if {$leader eq ""} {
            lappend leaders $item
            incr kept
            continue
        }
        set net [[tie_output $inst] getNet]
        set leader_net [[tie_output $leader] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $leader_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    foreach leader $leaders {
        [[tie_output [lindex $leader 2]] getNet] setDoNotTouch 1
    }
}
puts "TIE cells kept $kept, removed $removed, loads within $share_distance um"

detailed_placement
check_placement
report_design_area

write_db $::env(RESULTS)/6_ties.odb
write_def $::env(RESULTS)/6_ties.def
write_verilog $::env(RESULTS)/6_ties.v
