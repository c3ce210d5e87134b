# A written SDC must read on its own against the netlist: the caller fails it on any message between the marks.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design dpc

puts "CONSTRAINTS BEGIN"
read_sdc $::env(CHECK_SDC)
puts "CONSTRAINTS END"
