source constraints/dpc.sdc
set_input_delay 100 -clock clk [get_ports no_such_port]
