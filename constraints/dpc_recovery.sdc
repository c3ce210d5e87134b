# Constraints of the layout flow of release 1.2: those of constraints/dpc.sdc, which sign-off reads in every mode,
# with one budget changed in the flow's own mode.
source constraints/dpc.sdc

# In mode layout, scan_en is timed at the functional clock as a stand-in for mode shift, where sign-off gives it
# 4 ns of a 10 ns period. Release 1.0 took 500 ps of the functional period for the outside, and setup repair built
# about 600 buffers into the scan_en tree to reach every scan enable in the rest. Here the outside takes nothing,
# which still leaves the tree far less time than mode shift does.
if {$dpc_mode eq "layout"} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}
