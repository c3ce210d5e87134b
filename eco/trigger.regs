# Registers whose next state the TRIGGER change alters
u_contain.trigger[*]    # OR of port_contain and the register write
u_ring.cross_status[*]  # address 0x07 answers OK
