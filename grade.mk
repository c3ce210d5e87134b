# RELEASE 1.3: SPEED GRADE AT 1.0 GHZ
# Included by the Makefile. Release 1.3 is the RTL of release 1.1 (make eco-source), synthesized and laid out anew
# at a core clock period of 1000 ps in its own build folder, with the stages of release 1.2. The constraints take
# the period from DPC_CLK_PERIOD, which every step of this release sets.

GRADE_PERIOD_PS := 1000
GRADE_RESULTS := $(BUILD)/dpc_grade
GRADE_STAMPS := $(GRADE_RESULTS)/stamps
GRADE_CONFIG := signoff/dpc_grade.toml
GRADE_DESIGN := $(BUILD)/grade/design.json
GRADE_NETLIST := $(GRADE_RESULTS)/synth/dpc.v
GRADE_SDC := constraints/dpc_recovery.sdc
GRADE_ENV := DPC_CLK_PERIOD=$(GRADE_PERIOD_PS)

# Spare setup slack at SS beyond this margin is given back as area and power in the final stage.
GRADE_SETUP_MARGIN := 20

define grade_stamp
@mkdir -p $(GRADE_STAMPS)
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(GRADE_STAMPS)/$(1).new
@if cmp -s $(GRADE_STAMPS)/$(1).new $(GRADE_STAMPS)/$(1).sha; then rm $(GRADE_STAMPS)/$(1).new; \
    else mv $(GRADE_STAMPS)/$(1).new $(GRADE_STAMPS)/$(1).sha; fi
endef

# DESIGN DESCRIPTION

# The bench and the workload of sign-off run at the new period.
$(GRADE_DESIGN): $(ECO_DESIGN) scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py $(ECO_DESIGN) --clock clk=$$(python3 -c 'print($(GRADE_PERIOD_PS) / 1000)') > $@

.PHONY: grade-design grade-synth
grade-design: $(GRADE_DESIGN)

# SYNTHESIS AT THE NEW PERIOD

grade-synth: $(GRADE_NETLIST)

$(GRADE_STAMPS)/synth.sha: FORCE $(ECO_DESIGN)
	$(call grade_stamp,synth,$(ECO_DESIGN) $$(python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json) \
	    $(SDC) tools/synth.tcl $(LIB_SS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(DONT_USE) $(RTL_INCLUDES) $(GRADE_ENV))

$(GRADE_NETLIST): $(GRADE_STAMPS)/synth.sha | $(TECH_LEF)
	@mkdir -p $(dir $@)
	$(GRADE_ENV) DPC_MODE=func $(SYNTHESIZE) $(dir $@) $(SDC) $$(python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json) \
	    > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	@$(SYNTH_TIMING_NOTES) $(dir $@)/synth.log || true

# LAYOUT STAGES

# stage NAME, SCRIPT, INPUT, OTHER INPUTS
define grade_stage
$(GRADE_STAMPS)/$(1).sha: FORCE $(4) | $(3)
	$$(call grade_stamp,$(1),$(3) $(2) $(4) flow/libraries.tcl flow/open.tcl tech/rc.tcl $(SDC) $(GRADE_SDC) $(FLOW_HOOKS),$(REC_DONT_USE) $(GRADE_ENV))

$(GRADE_RESULTS)/$(1).odb: $(GRADE_STAMPS)/$(1).sha | $(3)
	@mkdir -p $(GRADE_RESULTS)
	$(GRADE_ENV) RESULTS=$(GRADE_RESULTS) NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) DONT_USE="$$$$REC_DONT_USE" \
	    PIN_SOURCE_DEF=$(RESULTS)/2_floorplan.def STAGE_INPUT=$(notdir $(3)) $$(LAYOUT) $(2) > $(GRADE_RESULTS)/$(1).log 2>&1 \
	    || { tail -30 $(GRADE_RESULTS)/$(1).log; exit 1; }
endef

$(eval $(call grade_stage,1_setup,flow/setup.tcl,$(GRADE_NETLIST),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_SS) $(LIB_FF) $(MACRO_LIBS)))
$(eval $(call grade_stage,2_floorplan,flow/floorplan.tcl,$(GRADE_RESULTS)/1_setup.odb,tech/tracks.tcl))
$(eval $(call grade_stage,2_pins,flow/copy_pins.tcl,$(GRADE_RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.odb))
$(eval $(call grade_stage,3_pdn,flow/pdn.tcl,$(GRADE_RESULTS)/2_pins.odb,))
$(eval $(call grade_stage,4_scan,flow/scan_swap.tcl,$(GRADE_RESULTS)/3_pdn.odb,))
$(eval $(call grade_stage,5_place,flow/place.tcl,$(GRADE_RESULTS)/4_scan.odb,flow/scan_stitch.tcl))
$(eval $(call grade_stage,6_repair,flow/repair.tcl,$(GRADE_RESULTS)/5_place.odb,))
$(eval $(call grade_stage,6_ties,flow/share_ties.tcl,$(GRADE_RESULTS)/6_repair.odb,))
$(eval $(call grade_stage,7_tree,flow/recovery_tree.tcl,$(GRADE_RESULTS)/6_ties.odb,flow/scan_restitch.tcl))
$(eval $(call grade_stage,7_cts,flow/recovery_cts.tcl,$(GRADE_RESULTS)/7_tree.odb,))
$(eval $(call grade_stage,8_grt,flow/recovery_global_route.tcl,$(GRADE_RESULTS)/7_cts.odb,))
$(eval $(call grade_stage,9_route,flow/detail_route.tcl,$(GRADE_RESULTS)/8_grt.odb,))
$(eval $(call grade_stage,10_fill,flow/fill.tcl,$(GRADE_RESULTS)/9_route.odb,))

.PHONY: grade-place grade-cts grade-grt grade-route
grade-place: $(GRADE_RESULTS)/6_ties.odb
grade-cts: $(GRADE_RESULTS)/7_cts.odb
grade-grt: $(GRADE_RESULTS)/8_grt.odb
grade-route: $(GRADE_RESULTS)/10_fill.odb

# FINAL STAGE

# As in release 1.2: repair on sign-off's own parasitics of the filled database, recovery beyond the margin, and
# the final layout.
GRADE_SLACK := $(BUILD)/signoff/grade_slack

$(GRADE_SLACK)/report.json: $(GRADE_RESULTS)/10_fill.odb | $(GRADE_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run $(GRADE_CONFIG) --only slack,electrical -D layout=10_fill --out $(GRADE_SLACK) > $(GRADE_SLACK).log 2>&1 || true
	@test -f $@ || { tail -20 $(GRADE_SLACK).log; exit 1; }
	@tail -3 $(GRADE_SLACK).log

$(GRADE_STAMPS)/final.sha: FORCE $(GRADE_SLACK)/report.json | $(GRADE_RESULTS)/10_fill.odb
	$(call grade_stamp,final,$(GRADE_RESULTS)/10_fill.odb flow/recovery_final.tcl $(GRADE_SLACK)/report.json flow/libraries.tcl \
	    flow/open.tcl tech/rc.tcl $(SDC) $(GRADE_SDC) $(FLOW_HOOKS),$(REC_DONT_USE) $(GRADE_ENV) $(GRADE_SETUP_MARGIN))

$(GRADE_RESULTS)/final.odb: $(GRADE_STAMPS)/final.sha
	$(GRADE_ENV) RESULTS=$(GRADE_RESULTS) STAGE_INPUT=10_fill.odb SDC=$(GRADE_SDC) DONT_USE="$$REC_DONT_USE" \
	    RECOVER_SETUP_MARGIN=$(GRADE_SETUP_MARGIN) ECO_SPEF=$(GRADE_SLACK)/parasitics/CORNER.spef \
	    $(LAYOUT) flow/recovery_final.tcl > $(GRADE_RESULTS)/final.log 2>&1 || { tail -30 $(GRADE_RESULTS)/final.log; exit 1; }

$(GRADE_RESULTS)/final.gds: $(GRADE_RESULTS)/final.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $@ $(GRADE_RESULTS)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' > $(GRADE_RESULTS)/gds.log 2>&1 || { tail -5 $(GRADE_RESULTS)/gds.log; exit 1; }
	@tail -1 $(GRADE_RESULTS)/gds.log

.PHONY: grade
grade: $(GRADE_RESULTS)/final.gds

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.3

GRADE_FULL := $(BUILD)/signoff/grade_full
.PHONY: grade-check-clock grade-check-clock-placed grade-check-floorplan grade-check-floorplan-tree grade-check-straps \
    grade-check-vt grade-check-vt-placed grade-tech-check grade-scan-flush grade-scan-flush-placed grade-xcheck \
    grade-xcheck-placed grade-check-place grade-exceptions grade-early

grade-check-clock: $(GRADE_RESULTS)/final.odb
	set -o pipefail; $(GRADE_ENV) SDC=$(GRADE_SDC) CLOCK_DB=$(GRADE_RESULTS)/final.odb CLOCK_SPEF=$(GRADE_FULL)/parasitics/CORNER.spef \
	    $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

grade-check-clock-placed: $(GRADE_RESULTS)/7_cts.odb
	set -o pipefail; $(GRADE_ENV) SDC=$(GRADE_SDC) CLOCK_DB=$(GRADE_RESULTS)/7_cts.odb $(LAYOUT) scripts/clock_tree.tcl 2>&1 \
	    | grep -E '^(CLOCK|FAIL|clock tree)'

grade-check-floorplan: $(GRADE_RESULTS)/6_ties.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(GRADE_RESULTS)/3_pdn.def $(GRADE_RESULTS)/6_ties.def $(CHECK_LEFS)

grade-check-floorplan-tree: $(GRADE_RESULTS)/7_cts.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(GRADE_RESULTS)/3_pdn.def $(GRADE_RESULTS)/7_cts.def $(CHECK_LEFS)

grade-check-straps: $(GRADE_RESULTS)/3_pdn.odb
	$(PYTHON_ODB) scripts/check_straps.py $(GRADE_RESULTS)/3_pdn.def $(CHECK_LEFS)

grade-check-vt-placed: $(GRADE_RESULTS)/6_ties.odb
	python3 scripts/check_vt.py $(GRADE_RESULTS)/6_ties.def

grade-check-vt: $(GRADE_RESULTS)/final.odb
	python3 scripts/check_vt.py $(GRADE_RESULTS)/final.def

grade-tech-check: $(GRADE_RESULTS)/final.gds $(TECH_LEF)
	$(PYTHON_KLAYOUT) tech/check_tech.py $(TECH_LEF) --gds $(GRADE_RESULTS)/final.gds --layers $(LAYER_PROPERTIES)

# The chains of the final layout are those that the tree stage stitched again.
grade-scan-flush: $(GRADE_RESULTS)/final.odb
	scripts/scan_flush --log $(GRADE_RESULTS)/7_tree.log $(GRADE_RESULTS)/final.v

grade-scan-flush-placed: $(GRADE_RESULTS)/6_ties.odb
	scripts/scan_flush --log $(GRADE_RESULTS)/5_place.log $(GRADE_RESULTS)/6_ties.v

grade-xcheck: $(GRADE_RESULTS)/final.odb
	scripts/xcheck --netlist $(GRADE_RESULTS)/final.v

grade-xcheck-placed: $(GRADE_RESULTS)/6_ties.odb
	scripts/xcheck --netlist $(GRADE_RESULTS)/6_ties.v

grade-check-place: $(GRADE_RESULTS)/6_ties.odb
	@for mode in $(CHECK_PLACE_MODES); do \
	    $(GRADE_ENV) RESULTS=$(GRADE_RESULTS) SDC=$(GRADE_SDC) DONT_USE="$$REC_DONT_USE" DPC_MODE=$$mode STAGE_INPUT=6_ties.odb \
	        $(LAYOUT) flow/check_place.tcl > $(GRADE_RESULTS)/6_check_$$mode.log 2>&1 \
	        || { echo "placed design check failed in mode $$mode"; grep FAIL $(GRADE_RESULTS)/6_check_$$mode.log; exit 1; }; \
	    grep "placed design check" $(GRADE_RESULTS)/6_check_$$mode.log; \
	done

GRADE_EXCEPTIONS := $(BUILD)/exceptions_grade

grade-exceptions: $(GRADE_RESULTS)/6_ties.odb
	@for mode in func shift; do \
	    $(GRADE_ENV) RESULTS=$(GRADE_RESULTS) SDC=$(GRADE_SDC) DONT_USE="$$REC_DONT_USE" STAGE_INPUT=6_ties.odb DPC_MODE=$$mode \
	        EXCEPTION_DIR=$(GRADE_EXCEPTIONS) $(LAYOUT) scripts/exception_endpoints.tcl \
	        > $(GRADE_EXCEPTIONS).$$mode.log 2>&1 || { tail -20 $(GRADE_EXCEPTIONS).$$mode.log; exit 1; }; \
	    grep -E '^(EXCEPTION|FAIL)' $(GRADE_EXCEPTIONS)/$$mode.rpt; \
	done

equivalence-grade-placed: $(GRADE_RESULTS)/6_ties.odb
equivalence-grade: $(GRADE_RESULTS)/final.odb

# Sign-off's early checks on the placed database of 1.3
grade-early: $(GRADE_RESULTS)/6_ties.odb $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/6_ties.def --out $(BUILD)/signoff/grade.early

# FUNCTION CHECKS AT THE NEW PERIOD

# The sign-off command's function checks on the RTL of release 1.1 with the bench and workload at 1000 ps
.PHONY: function-grade
function-grade: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_grade

# HAND-OFF VIEWS OF RELEASE 1.3

# The views of 1.3 with the interface specification of 1.1, whose cycle behaviour 1.3 keeps, timed at 1000 ps.
GRADE_VIEWS := $(BUILD)/views_grade

.PHONY: views-grade
views-grade: $(GRADE_RESULTS)/final.gds $(GRADE_DESIGN)
	$(GRADE_ENV) $(MAKE) --no-print-directory views VIEW_RESULTS=$(GRADE_RESULTS) VIEWS=$(GRADE_VIEWS) \
	    VIEW_SIGNOFF=$(GRADE_FULL) VIEW_CONFIG=$(GRADE_CONFIG) VIEW_INTERFACE=$(ECO_SOURCE)/doc/interface.rst

# Hold at the input ports of the final layout of 1.3, group by group (a report for doc/plan.rst)
.PHONY: grade-port-hold
grade-port-hold: $(GRADE_RESULTS)/final.odb
	set -o pipefail; PORT_HOLD_DB=$(GRADE_RESULTS)/final.odb PORT_HOLD_SPEF=$(GRADE_FULL)/parasitics/CORNER.spef \
	    PORT_HOLD_SDC=$(GRADE_FULL)/timing/func/FF/effective.sdc $(LAYOUT) scripts/port_hold.tcl 2>&1 \
	    | grep -E '^(PORT|FAIL|port hold)'

# PICTURES

# runs/020-routed.png shows the routed layout of 1.3 as runs/017-routed.png shows 1.2. runs/020-placed.png shows
# what the routing hides there: cells, labelled macros and the clock nets, with the routing layers and supplies
# left out.
GRADE_PICTURES := $(BUILD)/grade_pictures
PICTURE_ENV := QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_RESULTS)/final.def

.PHONY: grade-pictures
grade-pictures: $(GRADE_RESULTS)/final.odb scripts/picture.tcl scripts/picture_placement.tcl
	@mkdir -p $(GRADE_PICTURES)
	$(PICTURE_ENV) PICTURE=$(GRADE_PICTURES)/routed.png PICTURE_RESOLUTION=0.45 openroad -no_splash -exit scripts/picture.tcl \
	    > $(GRADE_PICTURES)/routed.log 2>&1 || { tail -5 $(GRADE_PICTURES)/routed.log; exit 1; }
	$(PICTURE_ENV) PICTURE=$(GRADE_PICTURES)/placed.png openroad -no_splash -exit scripts/picture_placement.tcl \
	    > $(GRADE_PICTURES)/placed.log 2>&1 || { tail -5 $(GRADE_PICTURES)/placed.log; exit 1; }
	@grep '^picture:' $(GRADE_PICTURES)/placed.log
	cp $(GRADE_PICTURES)/routed.png runs/020-routed.png
	cp $(GRADE_PICTURES)/placed.png runs/020-placed.png

# PATH CLASSES

# Failing setup ends of clk at the period of 1.3, at SS in mode func, by path class (a report for doc/plan.rst):
# the final layout of 1.2 and that of 1.3 on sign-off's parasitics, and the placed database of 1.3 with wires
# estimated from placement.
PATH_CLASSES := $(BUILD)/path_classes
CLASS_ENV = $(GRADE_ENV) DPC_MODE=func CLASS_LIBS="$(LIB_SS) $(MACRO_LIBS)"
CLASS_REPORT = openroad -no_splash -exit scripts/path_classes.tcl > $(PATH_CLASSES)/$(1).log 2>&1 \
    || { tail -5 $(PATH_CLASSES)/$(1).log; exit 1; }; tail -1 $(PATH_CLASSES)/$(1).rpt

.PHONY: grade-path-classes grade-path-classes-selftest
grade-path-classes: $(GRADE_RESULTS)/6_ties.odb $(GRADE_FULL)/report.json $(REC_FULL)/report.json
	@mkdir -p $(PATH_CLASSES)
	$(CLASS_ENV) CLASS_SDC=$(SDC) CLASS_DB=$(REC_FULL)/layout/final.odb CLASS_SPEF=$(REC_FULL)/parasitics/SS.spef \
	    CLASS_REPORT=$(PATH_CLASSES)/recovery_final.rpt $(call CLASS_REPORT,recovery_final)
	$(CLASS_ENV) CLASS_SDC=$(SDC) CLASS_DEF=$(GRADE_RESULTS)/6_ties.def CLASS_REPORT=$(PATH_CLASSES)/grade_placed.rpt \
	    $(call CLASS_REPORT,grade_placed)
	$(CLASS_ENV) CLASS_SDC=$(SDC) CLASS_DB=$(GRADE_FULL)/layout/final.odb CLASS_SPEF=$(GRADE_FULL)/parasitics/SS.spef \
	    CLASS_REPORT=$(PATH_CLASSES)/grade_final.rpt $(call CLASS_REPORT,grade_final)

# The report must refuse constraints without the clock clk.
grade-path-classes-selftest: $(GRADE_RESULTS)/6_ties.odb
	@mkdir -p $(PATH_CLASSES)
	grep -v '^create_clock -name clk ' $(SDC) > $(PATH_CLASSES)/no_clk.sdc
	@test $$(diff $(SDC) $(PATH_CLASSES)/no_clk.sdc | grep -c '^<') = 1 || { echo "clock clk not removed"; exit 1; }
	@if $(CLASS_ENV) CLASS_SDC=$(PATH_CLASSES)/no_clk.sdc CLASS_DEF=$(GRADE_RESULTS)/6_ties.def \
	        CLASS_REPORT=$(PATH_CLASSES)/no_clk.rpt openroad -no_splash -exit scripts/path_classes.tcl \
	        > $(PATH_CLASSES)/no_clk.log 2>&1; then \
	    echo "path class report passed constraints without clk"; exit 1; fi
	@grep '^FAIL' $(PATH_CLASSES)/no_clk.rpt
	@echo "path class self-test passed: the constraints without clk were refused"
