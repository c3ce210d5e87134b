include = ["signoff/dpc.limits.toml", "signoff/dpc_common.toml"]
design = "design.json"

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
synth = "build/dpc/synth/dpc.v"
def = "build/dpc/$layout.def"
gds = "build/dpc/final.gds"
