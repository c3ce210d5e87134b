include = ["signoff/dpc.limits.toml", "signoff/dpc_common.toml"]
name = "dpc-eco_trigger"
design = "build/eco/design.json"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dpc.sdc"]
vars = { DPC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dpc.sdc"]
vars = { DPC_MODE = "shift" }

# The slack run between layouts names an earlier stage with -D layout=STAGE.
[vars]
layout = "final"

[files]
synth = "build/dpc_eco/synth/dpc.v"
def = "build/dpc_eco/$layout.def"
gds = "build/dpc_eco/final.gds"

# FROZEN LAYOUT OF RELEASE 1.0

[frozen]
start = "build/dpc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The logic that fed only the old inputs of the changed registers, as `make eco-swept` prints it from the
# patch stage's log: the old trigger and status cones, and the hold buffers on them.
except = ["_071404_", "_071440_", "_071441_", "_071442_", "_090951_", "_090952_", "_096566_", "_096567_", "_096568_", "_096569_", "_096570_", "_096571_", "_096774_", "_096775_", "_097037_", "_098039_", "_098244_", "_098245_", "_098246_", "_098247_", "_098793_", "_098794_", "_098795_", "_098796_", "hold12124", "hold12125", "hold12128", "hold12129", "hold12130", "hold12131", "hold12132", "hold12133", "hold12136", "hold12137", "hold12152", "hold12153", "hold12199", "hold12203", "hold12206", "hold12214", "hold12554", "hold12555", "hold12556", "hold12557", "hold12558", "hold12559", "hold12560", "hold12561", "hold12562", "hold12563", "hold12564", "hold12565", "u_rst_core/rebuffer4492"]
reason = "the patch replaces the input cones of u_contain.trigger and u_ring.cross_status, and the cells that fed only the old cones are swept"

# TARGETS OF THE ECO
# Derived in doc/plan.rst (Release 1.1) from the 80 cells that synthesis gives the changed cones.

[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "nets_rerouted"
max = 1200
