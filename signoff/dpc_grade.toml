include = ["signoff/dpc.limits.toml", "signoff/dpc_common.toml"]
name = "dpc-grade"
# Release 1.3 has the RTL of release 1.1, as make eco-source writes it, with clk at 1.000 ns.
design = "build/grade/design.json"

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
synth = "build/dpc_grade/synth/dpc.v"
def = "build/dpc_grade/$layout.def"
gds = "build/dpc_grade/final.gds"

# PIN-COMPATIBLE WITH RELEASE 1.2

[frozen]
start = "build/dpc_recovery/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a drop-in for release 1.2 at 1.0 GHz: the same ports, pin shapes, pin order and outline, laid out anew inside them"

# TARGETS OF RELEASE 1.3
# Derived in doc/plan.rst (Release 1.3) from the figures of release 1.2 in run 017.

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
figure = "placed_cells"
max = 80000

[[goal]]
figure = "cell_area_um2"
max = 10800
