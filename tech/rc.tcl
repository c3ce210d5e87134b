# WIRE RC

# The kit's figures are read as they stand, leaving out the layers that the seven-metal stack drops.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s.*-(?:layer|via)\s+(\S+)} $line -> layer]
        && [[ord::get_db_tech] findLayer $layer] eq "NULL"} {
        continue
    }
    eval $line
}
close $rc_file

# Clock nets are routed on M5 and above, whose resistance is well under the kit's average.
set_wire_rc -clock -layer M5
