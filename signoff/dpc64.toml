include = ["signoff/dpc64.limits.toml", "signoff/dpc64_common.toml"]
name = "dpc64"
# Release 2.0 has the RTL of release 1.4.1 with 64 entries per destination and its bench with the tests of 2.0, as
# make dpc64-source writes them, with clk at 1.000 ns.
design = "build/dpc64/design.json"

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
synth = "build/dpc64_layout/synth/dpc.v"
def = "build/dpc64_layout/$layout.def"
gds = "build/dpc64_layout/final.gds"
