source flow/libraries.tcl

read_db $::env(RESULTS)/$::env(STAGE_INPUT)
read_sdc $::env(SDC)
source tech/rc.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
