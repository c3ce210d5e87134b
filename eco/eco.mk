# ECO OF RELEASE 1.1: SOFTWARE TRIGGER
# Included by the Makefile. The sources of release 1.0 stay as they are; the change is a patch applied to a copy.

# The patches apply in this order: the software trigger, then the free lists' clock-gate enables.
ECO_PATCHES := eco/trigger.patch eco/purge_gate.patch
ECO_REGISTERS := eco/trigger.regs
ECO_REWIRE := eco/purge_gate.rewire
ECO_COPIED := rtl tb tests design.json doc/interface.rst
ECO_SOURCE := $(BUILD)/eco/src
ECO_DESIGN := $(BUILD)/eco/design.json
ECO_RESULTS := $(BUILD)/dpc_eco
ECO_NETLIST := $(ECO_RESULTS)/synth/dpc.v
ECO_CONFIG := signoff/dpc_eco_trigger.toml

.PHONY: eco-source eco-synth

# PATCHED SOURCES

eco-source: $(ECO_DESIGN)

$(STAMPS)/eco_source.sha: FORCE
	$(call stamp,eco_source,$(ECO_PATCHES) scripts/eco_design.py $$(find $(ECO_COPIED) -type f | sort))

$(ECO_DESIGN): $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json > $@

# SYNTHESIS OF THE PATCHED RTL

eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco_synth.sha: FORCE $(ECO_DESIGN)
	$(call stamp,eco_synth,$(ECO_DESIGN) $$(python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json) \
	    $(SDC) tools/synth.tcl $(LIB_SS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(DONT_USE) $(RTL_INCLUDES))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha | $(TECH_LEF)
	@mkdir -p $(dir $@)
	DPC_MODE=func $(SYNTHESIZE) $(dir $@) $(SDC) $$(python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json) \
	    > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	@$(SYNTH_TIMING_NOTES) $(dir $@)/synth.log || true

# CHANGED CONES

$(ECO_RESULTS)/eco_cells.tcl: $(ECO_NETLIST) $(ECO_REGISTERS) scripts/eco_cone.py
	python3 scripts/eco_cone.py $(ECO_NETLIST) $(ECO_REGISTERS) --prefix eco_trigger -o $@ > $(ECO_RESULTS)/eco_cone.log
	@head -1 $(ECO_RESULTS)/eco_cone.log

# The clock-gate change moves loads of two registers' outputs in the routed netlist of release 1.0 onto one new
# gate a station; the script finds the loads that reach only the free lists' enables.
$(ECO_RESULTS)/eco_rewire.tcl: $(RESULTS)/final.odb $(ECO_REWIRE) scripts/eco_rewire.py scripts/eco_cone.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_rewire.py $(RESULTS)/final.v $(ECO_REWIRE) --prefix eco_gate -o $@ > $(ECO_RESULTS)/eco_rewire.log
	@tail -1 $(ECO_RESULTS)/eco_rewire.log

# The rewiring must refuse a clock gate whose enable shares its logic with other ends: the log's own gate, whose
# purge term is a gate that also feeds the claim logic.
.PHONY: eco-rewire-selftest
eco-rewire-selftest: $(RESULTS)/final.odb scripts/eco_rewire.py
	@mkdir -p $(ECO_RESULTS)/selftest
	printf '%s  %s  %s\n' 'g_station[0].u_station.check_valid[2]' 'g_station[0].u_station.check_live' \
	    'g_station[0].u_station.u_log_gate.u_icg' > $(ECO_RESULTS)/selftest/shared.rewire
	! python3 scripts/eco_rewire.py $(RESULTS)/final.v $(ECO_RESULTS)/selftest/shared.rewire \
	    -o $(ECO_RESULTS)/selftest/shared.tcl 2> $(ECO_RESULTS)/selftest/shared.log
	grep "can't be rewired alone" $(ECO_RESULTS)/selftest/shared.log

# LAYOUT OF THE ECO

# The patch stage starts from the final database of release 1.0. It adds the cones, sweeps the logic that they
# replace, places the new cells with all others locked and routes the nets whose pins changed.
ECO_STAGE_FILES := flow/libraries.tcl flow/open.tcl tech/rc.tcl $(SDC) $(FLOW_HOOKS)

$(STAMPS)/eco_patch.sha: FORCE $(ECO_RESULTS)/eco_cells.tcl $(ECO_RESULTS)/eco_rewire.tcl | $(RESULTS)/final.odb
	$(call stamp,eco_patch,$(RESULTS)/final.odb $(ECO_RESULTS)/eco_cells.tcl $(ECO_RESULTS)/eco_rewire.tcl \
	    flow/eco_patch.tcl $(ECO_STAGE_FILES))

$(ECO_RESULTS)/1_patch.odb: $(STAMPS)/eco_patch.sha | $(RESULTS)/final.odb
	RESULTS=$(ECO_RESULTS) STAGE_INPUT=../$(notdir $(RESULTS))/final.odb ECO_CELLS="$(ECO_RESULTS)/eco_cells.tcl $(ECO_RESULTS)/eco_rewire.tcl" \
	    $(LAYOUT) flow/eco_patch.tcl > $(ECO_RESULTS)/1_patch.log 2>&1 || { tail -30 $(ECO_RESULTS)/1_patch.log; exit 1; }
	@grep -E '^(ECO (cells|nets)|ROUTE|TIMING)' $(ECO_RESULTS)/1_patch.log

# Timing is repaired as in release 1.0, on sign-off's own parasitics of the patched layout.
ECO_SLACK_REPORT := $(BUILD)/signoff/eco_slack/report.json

$(ECO_SLACK_REPORT): $(ECO_RESULTS)/1_patch.odb
	@mkdir -p $(BUILD)/signoff
	signoff run $(ECO_CONFIG) --only slack,electrical -D layout=1_patch --out $(BUILD)/signoff/eco_slack \
	    > $(BUILD)/signoff/eco_slack.log 2>&1 || true
	@test -f $@ || { tail -20 $(BUILD)/signoff/eco_slack.log; exit 1; }
	@tail -3 $(BUILD)/signoff/eco_slack.log

$(STAMPS)/eco_final.sha: FORCE $(ECO_SLACK_REPORT) | $(ECO_RESULTS)/1_patch.odb
	$(call stamp,eco_final,$(ECO_RESULTS)/1_patch.odb flow/eco_repair.tcl $(ECO_SLACK_REPORT) $(ECO_STAGE_FILES))

$(ECO_RESULTS)/final.odb: $(STAMPS)/eco_final.sha
	RESULTS=$(ECO_RESULTS) STAGE_INPUT=1_patch.odb ECO_SPEF=$(BUILD)/signoff/eco_slack/parasitics/CORNER.spef \
	    $(LAYOUT) flow/eco_repair.tcl > $(ECO_RESULTS)/final.log 2>&1 || { tail -30 $(ECO_RESULTS)/final.log; exit 1; }

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $@ $(ECO_RESULTS)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' > $(ECO_RESULTS)/gds.log 2>&1 || { tail -5 $(ECO_RESULTS)/gds.log; exit 1; }
	@tail -1 $(ECO_RESULTS)/gds.log

.PHONY: eco-patch eco-trigger
eco-patch: $(ECO_RESULTS)/1_patch.odb
eco-trigger: $(ECO_RESULTS)/final.gds

# The equivalence step of the ECO comes with the tool commands in tools/.
equivalence-eco: $(ECO_RESULTS)/final.odb

# The cells that the patch stage swept, as the [frozen] table of the ECO's sign-off configuration lists them
.PHONY: eco-swept
eco-swept: $(ECO_RESULTS)/1_patch.odb
	@grep '^ECO swept' $(ECO_RESULTS)/1_patch.log | awk '{ print $$3 }' | sort \
	    | awk 'BEGIN { printf "except = [" } { printf "%s\"%s\"", (NR > 1 ? ", " : ""), $$1 } END { print "]" }'

# HAND-OFF VIEWS OF THE ECO

ECO_VIEWS := $(BUILD)/views_eco
ECO_SIGNOFF := $(BUILD)/signoff/eco_full

.PHONY: views-eco
views-eco: $(ECO_RESULTS)/final.gds $(ECO_DESIGN)
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) \
	    VIEW_SIGNOFF=$(ECO_SIGNOFF) VIEW_CONFIG=$(ECO_CONFIG) VIEW_INTERFACE=$(ECO_SOURCE)/doc/interface.rst

# OWN CHECKS ON THE ECO LAYOUT

.PHONY: eco-check-clock eco-check-vt eco-tech-check eco-scan-flush eco-xcheck

eco-check-clock: $(ECO_RESULTS)/final.odb
	set -o pipefail; CLOCK_DB=$(ECO_RESULTS)/final.odb CLOCK_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
	    $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

eco-check-vt: $(ECO_RESULTS)/final.odb
	python3 scripts/check_vt.py $(ECO_RESULTS)/final.def

eco-tech-check: $(ECO_RESULTS)/final.gds $(TECH_LEF)
	$(PYTHON_KLAYOUT) tech/check_tech.py $(TECH_LEF) --gds $(ECO_RESULTS)/final.gds --layers $(LAYER_PROPERTIES)

# The chains are those of release 1.0, which the ECO leaves as they are.
eco-scan-flush: $(ECO_RESULTS)/final.odb
	scripts/scan_flush --log $(RESULTS)/5_place.log $(ECO_RESULTS)/final.v

eco-xcheck: $(ECO_RESULTS)/final.odb
	scripts/xcheck --netlist $(ECO_RESULTS)/final.v

# FUNCTION CHECKS OF THE PATCHED RTL

# The sign-off command's function checks on the RTL and bench of release 1.1, which ships from then on.
.PHONY: function-eco
function-eco: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_eco
equivalence-eco-selftest: $(ECO_RESULTS)/final.odb

# PICTURE

# runs/012-eco.png: where the patch added and removed cells (the trigger cones and the clock-gate enable gates
# apart), and the registers whose inputs it changed.
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/final.odb scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) scripts/eco_picture.py $(BUILD)/eco.png $(RESULTS)/final.def \
	    $(ECO_RESULTS)/final.def eco_trigger_,eco_gate_ $(MACRO_LEFS)
	cp $(BUILD)/eco.png runs/012-eco.png

# runs/012-routed.png: the routed layout of release 1.1 at a coarse scale, as runs/008-routed.png shows 1.0.
.PHONY: eco-routed-picture
eco-routed-picture: $(ECO_RESULTS)/final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/final.def PICTURE=$(BUILD)/eco_routed.png PICTURE_RESOLUTION=0.45 \
	    openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/eco_routed_picture.log 2>&1 \
	    || { tail -5 $(BUILD)/eco_routed_picture.log; exit 1; }
	cp $(BUILD)/eco_routed.png runs/012-routed.png
