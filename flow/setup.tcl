source flow/libraries.tcl

# TECHNOLOGY AND CELLS

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# NETLIST AND CONSTRAINTS

read_verilog $::env(NETLIST)
link_design dpc

read_sdc $::env(SDC)
source tech/rc.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

report_design_area
write_db $::env(RESULTS)/1_setup.odb
