# Arguments: output folder, SDC, RTL files. Libraries, LEFs and settings come from make.
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $::env(THREADS)

# LIBRARIES

foreach lib $::env(LIB_SS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# DESIGN

set include_options {}
foreach dir $::env(RTL_INCLUDES) {
    lappend include_options -include $dir
}
read_rtl -top dpc {*}$include_options {*}$rtl_files

# Registers keep their names, polarity and count, so that sign-off pairs them with the RTL and scan sees every flop.
# The reset synchronizers keep their border, so that the scan bypass stays one mux driving one reset net,
# which case analysis holds in functional mode. Merged into its readers, the raw reset pin reaches every flop.
set_keep_hierarchy dpc_reset_sync

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/dpc.v
