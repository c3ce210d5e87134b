# RELEASE 1.4: BASE LAYERS WITH SPARE CELLS
# Included by the Makefile after grade.mk. Release 1.4 is release 1.3 laid out again with islands of spare cells,
# so that a later change can be made in the metal and via layers alone. It shares the synthesized netlist and the
# placed, repaired database of 1.3 (stage 6_ties), adds the spares there and runs the later stages of 1.3 in its own
# build folder.

BASE_RESULTS := $(BUILD)/dpc_base
BASE_STAMPS := $(BASE_RESULTS)/stamps
BASE_CONFIG := signoff/dpc_base.toml

# Spare setup slack at SS beyond this margin is given back as area and power in the final stage. It is above the
# 20 ps of 1.3 because 1.4 keeps 10 ps of slack at sign-off for later metal-only changes (doc/plan.rst).
BASE_SETUP_MARGIN := 25

define base_stamp
@mkdir -p $(BASE_STAMPS)
@{ sha256sum $(2); echo '$(3)'; $(4) } | sha256sum > $(BASE_STAMPS)/$(1).new
@if cmp -s $(BASE_STAMPS)/$(1).new $(BASE_STAMPS)/$(1).sha; then rm $(BASE_STAMPS)/$(1).new; \
    else mv $(BASE_STAMPS)/$(1).new $(BASE_STAMPS)/$(1).sha; fi
endef

# LAYOUT STAGES

# stage NAME, SCRIPT, INPUT, OTHER INPUTS; the input is named from the build folder of 1.4
define base_stage
$(BASE_STAMPS)/$(1).sha: FORCE $(4) | $(3)
	$$(call base_stamp,$(1),$(3) $(2) $(4) flow/libraries.tcl flow/open.tcl tech/rc.tcl $(SDC) $(GRADE_SDC) $(FLOW_HOOKS),$(REC_DONT_USE) $(GRADE_ENV))

$(BASE_RESULTS)/$(1).odb: $(BASE_STAMPS)/$(1).sha | $(3)
	@mkdir -p $(BASE_RESULTS)
	$(GRADE_ENV) RESULTS=$(BASE_RESULTS) NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) DONT_USE="$$$$REC_DONT_USE" \
	    STAGE_INPUT=../$(notdir $(patsubst %/,%,$(dir $(3))))/$(notdir $(3)) $$(LAYOUT) $(2) > $(BASE_RESULTS)/$(1).log 2>&1 \
	    || { tail -30 $(BASE_RESULTS)/$(1).log; exit 1; }
endef

$(eval $(call base_stage,6_spares,flow/spares.tcl,$(GRADE_RESULTS)/6_ties.odb,))
$(eval $(call base_stage,7_tree,flow/recovery_tree.tcl,$(BASE_RESULTS)/6_spares.odb,flow/scan_restitch.tcl))
$(eval $(call base_stage,7_cts,flow/recovery_cts.tcl,$(BASE_RESULTS)/7_tree.odb,))
$(eval $(call base_stage,8_grt,flow/recovery_global_route.tcl,$(BASE_RESULTS)/7_cts.odb,))
$(eval $(call base_stage,9_route,flow/detail_route.tcl,$(BASE_RESULTS)/8_grt.odb,))
$(eval $(call base_stage,10_fill,flow/fill.tcl,$(BASE_RESULTS)/9_route.odb,))

.PHONY: base-spares base-cts base-grt base-route
base-spares: $(BASE_RESULTS)/6_spares.odb
base-cts: $(BASE_RESULTS)/7_cts.odb
base-grt: $(BASE_RESULTS)/8_grt.odb
base-route: $(BASE_RESULTS)/10_fill.odb

# FINAL STAGE

# As in release 1.3: repair on sign-off's own parasitics of the filled database, recovery beyond the margin, and
# the final layout.
BASE_SLACK := $(BUILD)/signoff/base_slack

# The final stage is redone when the parasitics change, not when only the slack run is repeated: the SPEF's
# date line is left out of its stamp.
SPEF_CONTENT = sed '/^\*DATE/d'

$(BASE_SLACK)/report.json: $(BASE_RESULTS)/10_fill.odb | $(GRADE_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run $(BASE_CONFIG) --only slack,electrical -D layout=10_fill --out $(BASE_SLACK) > $(BASE_SLACK).log 2>&1 || true
	@test -f $@ || { tail -20 $(BASE_SLACK).log; exit 1; }
	@tail -3 $(BASE_SLACK).log

$(BASE_STAMPS)/final.sha: FORCE $(BASE_SLACK)/report.json | $(BASE_RESULTS)/10_fill.odb
	$(call base_stamp,final,$(BASE_RESULTS)/10_fill.odb flow/recovery_final.tcl flow/libraries.tcl flow/open.tcl tech/rc.tcl \
	    $(SDC) $(GRADE_SDC) $(FLOW_HOOKS),$(REC_DONT_USE) $(GRADE_ENV) $(BASE_SETUP_MARGIN),$(SPEF_CONTENT) $(BASE_SLACK)/parasitics/SS.spef \
	    $(BASE_SLACK)/parasitics/FF.spef;)

$(BASE_RESULTS)/final.odb: $(BASE_STAMPS)/final.sha
	$(GRADE_ENV) RESULTS=$(BASE_RESULTS) STAGE_INPUT=10_fill.odb SDC=$(GRADE_SDC) DONT_USE="$$REC_DONT_USE" \
	    RECOVER_SETUP_MARGIN=$(BASE_SETUP_MARGIN) ECO_SPEF=$(BASE_SLACK)/parasitics/CORNER.spef \
	    $(LAYOUT) flow/recovery_final.tcl > $(BASE_RESULTS)/final.log 2>&1 || { tail -30 $(BASE_RESULTS)/final.log; exit 1; }

$(BASE_RESULTS)/final.gds: $(BASE_RESULTS)/final.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $@ $(BASE_RESULTS)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' > $(BASE_RESULTS)/gds.log 2>&1 || { tail -5 $(BASE_RESULTS)/gds.log; exit 1; }
	@tail -1 $(BASE_RESULTS)/gds.log

.PHONY: base
base: $(BASE_RESULTS)/final.gds
equivalence-base: $(BASE_RESULTS)/final.odb

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.4

BASE_FULL := $(BUILD)/signoff/base_full
.PHONY: base-check-clock base-check-floorplan-tree base-check-vt base-tech-check base-scan-flush base-xcheck \
    base-check-spares base-check-spares-placed base-check-spares-selftest base-early

base-check-clock: $(BASE_RESULTS)/final.odb
	set -o pipefail; $(GRADE_ENV) SDC=$(GRADE_SDC) CLOCK_DB=$(BASE_RESULTS)/final.odb CLOCK_SPEF=$(BASE_FULL)/parasitics/CORNER.spef \
	    $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

base-check-floorplan-tree: $(BASE_RESULTS)/7_cts.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(GRADE_RESULTS)/3_pdn.def $(BASE_RESULTS)/7_cts.def $(CHECK_LEFS)

base-check-vt: $(BASE_RESULTS)/final.odb
	python3 scripts/check_vt.py $(BASE_RESULTS)/final.def

base-tech-check: $(BASE_RESULTS)/final.gds $(TECH_LEF)
	$(PYTHON_KLAYOUT) tech/check_tech.py $(TECH_LEF) --gds $(BASE_RESULTS)/final.gds --layers $(LAYER_PROPERTIES)

# The chains of the final layout are those that the tree stage stitched again, spare flops included.
base-scan-flush: $(BASE_RESULTS)/final.odb
	scripts/scan_flush --log $(BASE_RESULTS)/7_tree.log $(BASE_RESULTS)/final.v

base-xcheck: $(BASE_RESULTS)/final.odb
	scripts/xcheck --netlist $(BASE_RESULTS)/final.v

# Every standard cell within 20 um of a spare island, every island of the same mix, and no spare in use
base-check-spares: $(BASE_RESULTS)/final.odb
	python3 scripts/check_spares.py $(BASE_RESULTS)/final.def $(CHECK_LEFS) --free

base-check-spares-placed: $(BASE_RESULTS)/6_spares.odb
	python3 scripts/check_spares.py $(BASE_RESULTS)/6_spares.def $(CHECK_LEFS) --free

# The check must refuse a layout with every other island taken out, one with an island short of a cell, and one
# with a spare gate wired into the logic.
SPARE_TEST := $(BASE_RESULTS)/spare_selftest

base-check-spares-selftest: $(BASE_RESULTS)/6_spares.odb scripts/check_spares.py
	@mkdir -p $(SPARE_TEST)
	grep -v -E -- '^ *- spare_[0-9]*[13579]_' $(BASE_RESULTS)/6_spares.def > $(SPARE_TEST)/half_islands.def
	grep -v -E -- '^ *- spare_00_nand_0 ' $(BASE_RESULTS)/6_spares.def > $(SPARE_TEST)/short_island.def
	sed -E '0,/\( spare_00_nand_0 A \)/s//( spare_00_nand_0 Y )/' $(BASE_RESULTS)/6_spares.def > $(SPARE_TEST)/used_spare.def
	@test $$(diff $(BASE_RESULTS)/6_spares.def $(SPARE_TEST)/used_spare.def | grep -c '^>') = 1 || { echo "spare not wired"; exit 1; }
	@for bad in half_islands short_island used_spare; do \
	    if python3 scripts/check_spares.py $(SPARE_TEST)/$$bad.def $(CHECK_LEFS) --free > $(SPARE_TEST)/$$bad.log 2>&1; then \
	        echo "spare check passed the bad layout $$bad"; exit 1; fi; \
	    grep '^FAIL' $(SPARE_TEST)/$$bad.log; \
	done
	@echo "spare check self-test passed: three bad layouts were refused"

# Sign-off's early checks on the database of 1.4 with its spares in place
base-early: $(BASE_RESULTS)/6_spares.odb $(GRADE_DESIGN)
	signoff run $(BASE_CONFIG) --early $(BASE_RESULTS)/6_spares.def --out $(BUILD)/signoff/base.early

# The final layout of 1.3, which 1.4 supersedes, must still rebuild to its checksum.
check-frozen-layouts: $(GRADE_RESULTS)/final.odb

# HAND-OFF VIEWS OF RELEASE 1.4

# The views of 1.4 with the interface specification of 1.1, whose cycle behaviour 1.4 keeps, timed at 1000 ps.
BASE_VIEWS := $(BUILD)/views_base

.PHONY: views-base views-base-compare
views-base: $(BASE_RESULTS)/final.gds $(GRADE_DESIGN)
	$(GRADE_ENV) $(MAKE) --no-print-directory views VIEW_RESULTS=$(BASE_RESULTS) VIEWS=$(BASE_VIEWS) \
	    VIEW_SIGNOFF=$(BASE_FULL) VIEW_CONFIG=$(BASE_CONFIG) VIEW_INTERFACE=$(ECO_SOURCE)/doc/interface.rst

# Port timing of the SS model of 1.4 against that of 1.3, group by group (a report for doc/integration.rst)
views-base-compare: views-base views-grade
	python3 scripts/compare_views.py $(GRADE_VIEWS)/dpc_SS.lib $(BASE_VIEWS)/dpc_SS.lib --corner SS

# OWN CHECKS ON THE PLACED DATABASE OF RELEASE 1.4 (CI)

.PHONY: base-check-place base-check-floorplan base-check-vt-placed base-xcheck-placed base-scan-flush-placed

base-check-place: $(BASE_RESULTS)/6_spares.odb
	@for mode in $(CHECK_PLACE_MODES); do \
	    $(GRADE_ENV) RESULTS=$(BASE_RESULTS) SDC=$(GRADE_SDC) DONT_USE="$$REC_DONT_USE" DPC_MODE=$$mode STAGE_INPUT=6_spares.odb \
	        $(LAYOUT) flow/check_place.tcl > $(BASE_RESULTS)/6_check_$$mode.log 2>&1 \
	        || { echo "placed design check failed in mode $$mode"; grep FAIL $(BASE_RESULTS)/6_check_$$mode.log; exit 1; }; \
	    grep "placed design check" $(BASE_RESULTS)/6_check_$$mode.log; \
	done

base-check-floorplan: $(BASE_RESULTS)/6_spares.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(GRADE_RESULTS)/3_pdn.def $(BASE_RESULTS)/6_spares.def $(CHECK_LEFS)

base-check-vt-placed: $(BASE_RESULTS)/6_spares.odb
	python3 scripts/check_vt.py $(BASE_RESULTS)/6_spares.def

base-xcheck-placed: $(BASE_RESULTS)/6_spares.odb
	scripts/xcheck --netlist $(BASE_RESULTS)/6_spares.v

# The chains of 1.3 with the spare flops stitched in
base-scan-flush-placed: $(BASE_RESULTS)/6_spares.odb
	scripts/scan_flush --log $(BASE_RESULTS)/6_spares.log $(BASE_RESULTS)/6_spares.v

equivalence-base-placed: $(BASE_RESULTS)/6_spares.odb

# PICTURES

# runs/023-placed.png: cells, labelled macros, the clock nets and the spare islands of the final layout of 1.4.
BASE_PICTURES := $(BUILD)/base_pictures

.PHONY: base-pictures
base-pictures: $(BASE_RESULTS)/final.odb scripts/picture_placement.tcl
	@mkdir -p $(BASE_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BASE_RESULTS)/final.def PICTURE=$(BASE_PICTURES)/placed.png PICTURE_SPARES=1 \
	    openroad -no_splash -exit scripts/picture_placement.tcl > $(BASE_PICTURES)/placed.log 2>&1 \
	    || { tail -5 $(BASE_PICTURES)/placed.log; exit 1; }
	@grep '^picture:' $(BASE_PICTURES)/placed.log
	cp $(BASE_PICTURES)/placed.png runs/023-placed.png
