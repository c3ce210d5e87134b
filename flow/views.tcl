# One corner a session: with several loaded, the fast view took the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set_thread_count $::env(THREADS)

read_db $::env(RESULTS)/final.odb

# PARASITICS

# The views hand on sign-off's own extraction of this layout. The layout tool's extractor gives about 15% more
# wire capacitance from the same rules, and models written from it missed the clock where sign-off passed.
read_spef $::env(VIEWS)/dpc_$corner.spef

# CONSTRAINTS

# The budgets take their reference register from the routed tree, so the constraints follow the parasitics.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL

set lib $::env(VIEWS)/dpc_$corner.lib
write_timing_model -library_name dpc_$corner -cell_name dpc $lib

# The macros' figures are typical at every corner, which the model must say where a reader will see it.
set note "Estimate: the SRAM macros fakeram7_256x34 and fakeregfile_128x64 have typical timing views only,\
so their arcs in this $corner model are typical figures under the 10% macro derate of the constraints.\
Written from the routed database and the parasitics of sign-off in mode $::env(DPC_MODE) of the constraints,\
without driving cells."
set file [open $lib]
set text [read $file]
close $file
if {![regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text]} {
    if {![regsub {(library \(dpc_[A-Z]+\) \{\n)} $text "\\1  comment : \"$note\";\n" text]} {
        error "$lib has no library group to take the comment"
    }
}
set file [open $lib w]
puts -nonewline $file $text
close $file

# ABSTRACT

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/dpc.lef
}
