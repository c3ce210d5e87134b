# TOOL COMMANDS

# Synthesis: gatesyn with its Tcl script form.
SYNTHESIZE = gatesyn tools/synth.tcl
# The notes of synthesis on the clock it could meet and on the paths behind it, printed after each run.
SYNTH_TIMING_NOTES = grep -E "FLOW-040|FLOW-042"

# Layout: laypnr takes OpenROAD's Tcl, one stage script per call.
LAYOUT = laypnr -no_splash -threads $(THREADS) -exit
export FLOW_HOOKS = tools/layout_hooks.tcl

# Four-state simulation: poppy compiles and runs a bench at once. The caller fills in @TOP@ and @FILES@, a file list.
export SIMULATE_4STATE = poppy sim --threads 4 --seed 1 --top @TOP@ -f @FILES@

# Netlist simulation: poppy with the kit's cell models and their timing left out. The caller fills in @TOP@ and
# @FILES@ and appends its plusargs.
export SIMULATE_NETLIST = poppy sim --threads 4 --seed 1 -nospecify --top @TOP@ -f @FILES@

# Equivalence: eqcheck runs a job file made from tools/eqcheck.yml.in.
EQUIVALENCE = eqcheck --config
include tools/eqcheck.mk
