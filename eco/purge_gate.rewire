# Loads to rewire on the routed netlist of release 1.0 for eco/purge_gate.patch, one line a station:
# signal register, qualifier register, clock gates whose enables take signal AND qualifier instead of signal.
# The free-list enables' purge term becomes check_valid[2] AND check_live; the log's own gate keeps check_valid[2].
g_station[0].u_station.check_valid[2]  g_station[0].u_station.check_live  g_dest[*].u_freelist.u_gate.u_icg
g_station[1].u_station.check_valid[2]  g_station[1].u_station.check_live  g_dest[*].u_freelist.u_gate.u_icg
g_station[2].u_station.check_valid[2]  g_station[2].u_station.check_live  g_dest[*].u_freelist.u_gate.u_icg
g_station[3].u_station.check_valid[2]  g_station[3].u_station.check_live  g_dest[*].u_freelist.u_gate.u_icg
