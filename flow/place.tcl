source flow/open.tcl

# GLOBAL PLACEMENT

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.65

# SCAN STITCHING

source flow/scan_stitch.tcl

report_design_area
write_db $::env(RESULTS)/5_place.odb
