# RELEASE 1.4.1: METAL-ONLY CHANGE
# Included by the Makefile after base.mk. The RTL of release 1.1 with eco/drain_floor.patch, its bench with
# eco/drain_floor_bench.patch, and a change on the final database of release 1.4 that rewires spare cells in the
# metal and via layers alone.

METAL_PATCHES := $(ECO_PATCHES) eco/drain_floor.patch eco/drain_floor_bench.patch
METAL_RULES := eco/drain_floor.spares
METAL_SOURCE := $(BUILD)/metal/src
METAL_SOURCE_DESIGN := $(BUILD)/metal/source.json
METAL_DESIGN := $(BUILD)/metal/design.json
METAL_RESULTS := $(BUILD)/dpc_metal
METAL_STAMPS := $(METAL_RESULTS)/stamps
METAL_NETLIST := $(METAL_RESULTS)/synth/dpc.v
METAL_CONFIG := signoff/dpc_metal.toml

# The change starts from this stage of release 1.4 (final, or 10_fill for a trial before the final stage).
METAL_START := final

define metal_stamp
@mkdir -p $(METAL_STAMPS)
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(METAL_STAMPS)/$(1).new
@if cmp -s $(METAL_STAMPS)/$(1).new $(METAL_STAMPS)/$(1).sha; then rm $(METAL_STAMPS)/$(1).new; \
    else mv $(METAL_STAMPS)/$(1).new $(METAL_STAMPS)/$(1).sha; fi
endef

.PHONY: metal-source metal-design metal-synth metal-map metal-eco metal

# PATCHED SOURCES

metal-source: $(METAL_SOURCE_DESIGN)

$(METAL_STAMPS)/source.sha: FORCE
	$(call metal_stamp,source,$(METAL_PATCHES) scripts/eco_design.py $$(find $(ECO_COPIED) -type f | sort))

$(METAL_SOURCE_DESIGN): $(METAL_STAMPS)/source.sha
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r --parents $(ECO_COPIED) $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(METAL_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(METAL_SOURCE)/design.json > $@

# The bench and the workload of sign-off run at the period of release 1.3.
metal-design: $(METAL_DESIGN)

$(METAL_DESIGN): $(METAL_SOURCE_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py $(METAL_SOURCE_DESIGN) --clock clk=$$(python3 -c 'print($(GRADE_PERIOD_PS) / 1000)') > $@

# SYNTHESIS OF THE PATCHED RTL

# The netlist that sign-off and the equivalence chain hold the change to. The layout does not use it.
metal-synth: $(METAL_NETLIST)

$(METAL_STAMPS)/synth.sha: FORCE $(METAL_SOURCE_DESIGN)
	$(call metal_stamp,synth,$(METAL_SOURCE_DESIGN) $$(python3 scripts/eco_design.py --files $(METAL_SOURCE)/design.json) \
	    $(SDC) tools/synth.tcl $(LIB_SS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(DONT_USE) $(RTL_INCLUDES) $(GRADE_ENV))

$(METAL_NETLIST): $(METAL_STAMPS)/synth.sha | $(TECH_LEF)
	@mkdir -p $(dir $@)
	$(GRADE_ENV) DPC_MODE=func $(SYNTHESIZE) $(dir $@) $(SDC) $$(python3 scripts/eco_design.py --files $(METAL_SOURCE)/design.json) \
	    > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	@$(SYNTH_TIMING_NOTES) $(dir $@)/synth.log || true

# SPARES FOR THE CHANGE

metal-map: $(METAL_RESULTS)/eco_spares.tcl

$(METAL_RESULTS)/eco_spares.tcl: $(BASE_RESULTS)/$(METAL_START).odb $(METAL_RULES) scripts/eco_spares.py scripts/eco_rewire.py \
        scripts/eco_cone.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_spares.py $(BASE_RESULTS)/$(METAL_START).v $(BASE_RESULTS)/$(METAL_START).def $(METAL_RULES) -o $@ \
	    > $(METAL_RESULTS)/eco_spares.log || { cat $(METAL_RESULTS)/eco_spares.log; exit 1; }
	@tail -1 $(METAL_RESULTS)/eco_spares.log

# THE CHANGE ON THE ROUTED DATABASE

$(METAL_STAMPS)/eco.sha: FORCE $(METAL_RESULTS)/eco_spares.tcl | $(BASE_RESULTS)/$(METAL_START).odb
	$(call metal_stamp,eco,$(BASE_RESULTS)/$(METAL_START).odb $(METAL_RESULTS)/eco_spares.tcl flow/metal_eco.tcl \
	    flow/libraries.tcl flow/open.tcl tech/rc.tcl $(SDC) $(GRADE_SDC) $(FLOW_HOOKS),$(GRADE_ENV))

$(METAL_RESULTS)/final.odb: $(METAL_STAMPS)/eco.sha
	$(GRADE_ENV) RESULTS=$(METAL_RESULTS) STAGE_INPUT=../$(notdir $(BASE_RESULTS))/$(METAL_START).odb SDC=$(GRADE_SDC) \
	    ECO_SPARES=$(METAL_RESULTS)/eco_spares.tcl $(LAYOUT) flow/metal_eco.tcl > $(METAL_RESULTS)/eco.log 2>&1 \
	    || { tail -30 $(METAL_RESULTS)/eco.log; exit 1; }
	@grep -E '^(ECO nets touched|ROUTE|ANTENNA|TIMING)' $(METAL_RESULTS)/eco.log

$(METAL_RESULTS)/final.gds: $(METAL_RESULTS)/final.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $@ $(METAL_RESULTS)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' > $(METAL_RESULTS)/gds.log 2>&1 || { tail -5 $(METAL_RESULTS)/gds.log; exit 1; }
	@tail -1 $(METAL_RESULTS)/gds.log

metal-eco: $(METAL_RESULTS)/final.odb
metal: $(METAL_RESULTS)/final.gds
equivalence-metal: $(METAL_RESULTS)/final.odb $(METAL_NETLIST)

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.4.1

METAL_FULL := $(BUILD)/signoff/metal_full
.PHONY: metal-check-clock metal-check-vt metal-tech-check metal-scan-flush metal-xcheck metal-check-spares

metal-check-clock: $(METAL_RESULTS)/final.odb
	set -o pipefail; $(GRADE_ENV) SDC=$(GRADE_SDC) CLOCK_DB=$(METAL_RESULTS)/final.odb CLOCK_SPEF=$(METAL_FULL)/parasitics/CORNER.spef \
	    $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

metal-check-vt: $(METAL_RESULTS)/final.odb
	python3 scripts/check_vt.py $(METAL_RESULTS)/final.def

metal-tech-check: $(METAL_RESULTS)/final.gds $(TECH_LEF)
	$(PYTHON_KLAYOUT) tech/check_tech.py $(TECH_LEF) --gds $(METAL_RESULTS)/final.gds --layers $(LAYER_PROPERTIES)

# The chains are those of release 1.4; the change moves the scan inputs behind split registers to their new nets.
metal-scan-flush: $(METAL_RESULTS)/final.odb
	scripts/scan_flush --log $(BASE_RESULTS)/7_tree.log $(METAL_RESULTS)/final.v

metal-xcheck: $(METAL_RESULTS)/final.odb
	scripts/xcheck --netlist $(METAL_RESULTS)/final.v

# The islands still reach every cell; the spares that the change uses are counted.
metal-check-spares: $(METAL_RESULTS)/final.odb
	python3 scripts/check_spares.py $(METAL_RESULTS)/final.def $(CHECK_LEFS)

# FUNCTION CHECKS OF THE PATCHED RTL

# The sign-off command's function checks on the RTL and bench of release 1.4.1 at 1000 ps
.PHONY: function-metal
function-metal: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_metal

# HAND-OFF VIEWS OF RELEASE 1.4.1

# The views of 1.4.1 carry the patched interface specification, with the new row of DRAIN_CYCLES.
METAL_VIEWS := $(BUILD)/views_metal

.PHONY: views-metal views-metal-compare
views-metal: $(METAL_RESULTS)/final.gds $(METAL_DESIGN)
	$(GRADE_ENV) $(MAKE) --no-print-directory views VIEW_RESULTS=$(METAL_RESULTS) VIEWS=$(METAL_VIEWS) \
	    VIEW_SIGNOFF=$(METAL_FULL) VIEW_CONFIG=$(METAL_CONFIG) VIEW_INTERFACE=$(METAL_SOURCE)/doc/interface.rst

# Port timing of the SS model of 1.4.1 against those of 1.3 and 1.4
views-metal-compare: views-metal views-base views-grade
	python3 scripts/compare_views.py $(GRADE_VIEWS)/dpc_SS.lib $(METAL_VIEWS)/dpc_SS.lib --corner SS
	python3 scripts/compare_views.py $(BASE_VIEWS)/dpc_SS.lib $(METAL_VIEWS)/dpc_SS.lib --corner SS

# The mapping must refuse a split where one gate feeds a drain timer and an output port.
.PHONY: metal-map-selftest
metal-map-selftest: scripts/eco_spares.py
	@mkdir -p $(METAL_RESULTS)/selftest
	@if python3 scripts/eco_spares.py tests/cases/spares_shared.v tests/cases/spares_shared.def tests/cases/spares_shared.spares \
	        -o $(METAL_RESULTS)/selftest/shared.tcl > $(METAL_RESULTS)/selftest/shared.log 2>&1; then \
	    echo "spare mapping split a gate that feeds a drain timer and a port"; exit 1; fi
	@grep "can't be split" $(METAL_RESULTS)/selftest/shared.log
	@echo "spare mapping self-test passed: the shared gate was refused"

# PICTURES

# runs/025-eco.png and runs/025-eco-zoom.png: the change of 1.4.1 over the die and over its window, with the
# routed wires of the nets that it routed again, the spares used, the split registers and the cells whose pins moved.
.PHONY: metal-pictures
metal-pictures: $(METAL_RESULTS)/final.gds scripts/metal_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_KLAYOUT) scripts/metal_picture.py runs/025-eco.png $(METAL_RESULTS)/final.def \
	    $(METAL_RESULTS)/eco.log $(METAL_RESULTS)/eco_spares.log $(MACRO_LEFS)
