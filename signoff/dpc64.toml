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

# TARGETS OF RELEASE 2.0
# Derived in doc/plan.rst (Release 2.0) from the trial of run 026. Setup keeps 10 ps for later metal-only changes.

[[goal]]
figure = "period_clk_ns"
max = 1.000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "placed_cells"
max = 94500

[[goal]]
figure = "cell_area_um2"
max = 12400
