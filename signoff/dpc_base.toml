include = ["signoff/dpc.limits.toml", "signoff/dpc_common.toml"]
name = "dpc-base"
# Release 1.4 has the RTL of release 1.1, as make eco-source writes it, with clk at 1.000 ns, and the synthesized
# netlist of release 1.3.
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
def = "build/dpc_base/$layout.def"
gds = "build/dpc_base/final.gds"

# PIN-COMPATIBLE WITH RELEASE 1.3

[frozen]
start = "build/dpc_grade/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a drop-in for release 1.3: the same ports, pin shapes, pin order and outline, laid out again inside them with spare cells"

# TARGETS OF RELEASE 1.4
# Derived in doc/plan.rst (Release 1.4) from the figures of release 1.3 in run 020. Setup keeps the 10 ps that the
# plan holds back for later metal-only changes.

[[goal]]
figure = "period_clk_ns"
max = 1.000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 74.0

[[goal]]
figure = "placed_cells"
max = 80000

[[goal]]
figure = "cell_area_um2"
max = 10800
