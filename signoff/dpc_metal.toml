include = ["signoff/dpc.limits.toml", "signoff/dpc_common.toml"]
name = "dpc-metal"
# Release 1.4.1 has the RTL of release 1.1 with eco/drain_floor.patch and its bench patch, with clk at 1.000 ns.
design = "build/metal/design.json"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dpc.sdc"]
vars = { DPC_MODE = "func", DPC_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/dpc.sdc"]
vars = { DPC_MODE = "shift", DPC_CLK_PERIOD = "1000" }

# The slack run between layouts names an earlier stage with -D layout=STAGE.
[vars]
layout = "final"

[files]
synth = "build/dpc_metal/synth/dpc.v"
def = "build/dpc_metal/$layout.def"
gds = "build/dpc_metal/final.gds"

# METAL-ONLY CHANGE OF RELEASE 1.4

[frozen]
start = "build/dpc_base/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.4.1 changes only the metal and via layers of release 1.4: spare cells are rewired, and every cell, the clock tree and the pins stay as they are"

# TARGETS OF RELEASE 1.4.1
# A metal-only change: no cell added, removed, moved or resized, and at most 100 nets routed again.

[[goal]]
figure = "period_clk_ns"
max = 1.000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 74.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
