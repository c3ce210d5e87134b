include = ["signoff/dpc.limits.toml", "signoff/dpc_common.toml"]
name = "dpc-recovery"
# Release 1.2 has the RTL of release 1.1, as make eco-source writes it.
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
def = "build/dpc_recovery/$layout.def"
gds = "build/dpc_recovery/final.gds"

# PIN-COMPATIBLE WITH RELEASE 1.1

[frozen]
start = "build/dpc_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a drop-in for release 1.1: the same ports, pin shapes, pin order and outline, laid out anew inside them"

# TARGETS OF RELEASE 1.2
# Derived in doc/plan.rst (Release 1.2) from the figures of release 1.1 in run 012.

[[goal]]
figure = "placed_cells"
max = 77000

[[goal]]
figure = "cell_area_um2"
max = 10300

[[goal]]
figure = "power_mw"
max = 66.0

# Setup slack at SS kept as room for later ECOs
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
