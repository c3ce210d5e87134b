# RELEASE 2.0: BLOCK DPC64, 64 ENTRIES PER DESTINATION ON ITS OWN OUTLINE
# Included by the Makefile after metal.mk. The RTL of release 1.4.1 with ENTRIES_PER_DEST = 64 (dpc64/entries64.patch),
# its bench with the tests of dpc64/bench.patch, synthesized at 1000 ps and laid out on an outline of its own
# (doc/plan.rst, Release 2.0) by the stages of release 1.4, spares included, in its own build folder.

DPC64_PATCHES := $(METAL_PATCHES) dpc64/entries64.patch $(wildcard dpc64/bench.patch)
DPC64_SOURCE := $(BUILD)/dpc64/src
DPC64_SOURCE_DESIGN := $(BUILD)/dpc64/source.json
DPC64_DESIGN := $(BUILD)/dpc64/design.json
DPC64_RESULTS := $(BUILD)/dpc64_layout
DPC64_STAMPS := $(DPC64_RESULTS)/stamps
DPC64_NETLIST := $(DPC64_RESULTS)/synth/dpc.v
DPC64_CONFIG := signoff/dpc64.toml
DPC64_ENV := $(GRADE_ENV) TREE_BALANCE=latest

define dpc64_stamp
@mkdir -p $(DPC64_STAMPS)
@{ sha256sum $(2); echo '$(3)'; $(4) } | sha256sum > $(DPC64_STAMPS)/$(1).new
@if cmp -s $(DPC64_STAMPS)/$(1).new $(DPC64_STAMPS)/$(1).sha; then rm $(DPC64_STAMPS)/$(1).new; \
    else mv $(DPC64_STAMPS)/$(1).new $(DPC64_STAMPS)/$(1).sha; fi
endef

.PHONY: dpc64-source dpc64-design dpc64-synth

# PATCHED SOURCES

dpc64-source: $(DPC64_SOURCE_DESIGN)

$(DPC64_STAMPS)/source.sha: FORCE
	$(call dpc64_stamp,source,$(DPC64_PATCHES) scripts/eco_design.py $$(find $(ECO_COPIED) -type f | sort))

$(DPC64_SOURCE_DESIGN): $(DPC64_STAMPS)/source.sha
	rm -rf $(DPC64_SOURCE) && mkdir -p $(DPC64_SOURCE)
	cp -r --parents $(ECO_COPIED) $(DPC64_SOURCE)/
	for patch in $(DPC64_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(DPC64_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(DPC64_SOURCE)/design.json > $@

# The bench and the workload of sign-off run at 1000 ps.
dpc64-design: $(DPC64_DESIGN)

$(DPC64_DESIGN): $(DPC64_SOURCE_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py $(DPC64_SOURCE_DESIGN) --clock clk=$$(python3 -c 'print($(GRADE_PERIOD_PS) / 1000)') > $@

# SYNTHESIS

# Only the RTL files count, so that a new bench test does not synthesize the design again.
dpc64-synth: $(DPC64_NETLIST)

$(DPC64_STAMPS)/synth.sha: FORCE $(DPC64_SOURCE_DESIGN)
	$(call dpc64_stamp,synth,$$(python3 scripts/eco_design.py --files $(DPC64_SOURCE)/design.json) \
	    $(SDC) tools/synth.tcl $(LIB_SS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(DONT_USE) $(RTL_INCLUDES) $(GRADE_ENV))

$(DPC64_NETLIST): $(DPC64_STAMPS)/synth.sha | $(TECH_LEF)
	@mkdir -p $(dir $@)
	$(GRADE_ENV) DPC_MODE=func $(SYNTHESIZE) $(dir $@) $(SDC) $$(python3 scripts/eco_design.py --files $(DPC64_SOURCE)/design.json) \
	    > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	@$(SYNTH_TIMING_NOTES) $(dir $@)/synth.log || true

# FUNCTION CHECKS

# The sign-off command's function checks on the RTL and bench of release 2.0 at 1000 ps
.PHONY: function-dpc64
function-dpc64: $(DPC64_DESIGN)
	signoff run $(DPC64_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function_dpc64

# LAYOUT STAGES

# The stages of releases 1.3 and 1.4 with the floorplan and grid of the outline of 2.0. The pins of the floorplan of
# 1.0, which 1.1 to 1.4.1 keep, are scaled to the new edges in the same order.
DPC64_SDC := $(GRADE_SDC)
PIN_TEST := $(BUILD)/dpc64_selftest

# stage NAME, SCRIPT, INPUT, OTHER INPUTS
define dpc64_stage
$(DPC64_STAMPS)/$(1).sha: FORCE $(4) | $(3)
	$$(call dpc64_stamp,$(1),$(3) $(2) $(4) flow/libraries.tcl flow/open.tcl tech/rc.tcl $(SDC) $(DPC64_SDC) $(FLOW_HOOKS),$(REC_DONT_USE) $(DPC64_ENV))

$(DPC64_RESULTS)/$(1).odb: $(DPC64_STAMPS)/$(1).sha | $(3)
	@mkdir -p $(DPC64_RESULTS)
	$(DPC64_ENV) RESULTS=$(DPC64_RESULTS) NETLIST=$(DPC64_NETLIST) SDC=$(DPC64_SDC) DONT_USE="$$$$REC_DONT_USE" \
	    PIN_SOURCE_DEF=$(RESULTS)/2_floorplan.def STAGE_INPUT=$(notdir $(3)) $$(LAYOUT) $(2) > $(DPC64_RESULTS)/$(1).log 2>&1 \
	    || { tail -30 $(DPC64_RESULTS)/$(1).log; exit 1; }
endef

$(eval $(call dpc64_stage,1_setup,flow/setup.tcl,$(DPC64_NETLIST),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_SS) $(LIB_FF) $(MACRO_LIBS)))
$(eval $(call dpc64_stage,2_floorplan,flow/dpc64_floorplan.tcl,$(DPC64_RESULTS)/1_setup.odb,tech/tracks.tcl))
$(eval $(call dpc64_stage,2_pins,flow/dpc64_pins.tcl,$(DPC64_RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.odb))
$(eval $(call dpc64_stage,3_pdn,flow/dpc64_pdn.tcl,$(DPC64_RESULTS)/2_pins.odb,))
$(eval $(call dpc64_stage,4_scan,flow/scan_swap.tcl,$(DPC64_RESULTS)/3_pdn.odb,))
$(eval $(call dpc64_stage,5_place,flow/place.tcl,$(DPC64_RESULTS)/4_scan.odb,flow/scan_stitch.tcl))
$(eval $(call dpc64_stage,6_repair,flow/repair.tcl,$(DPC64_RESULTS)/5_place.odb,))
$(eval $(call dpc64_stage,6_ties,flow/share_ties.tcl,$(DPC64_RESULTS)/6_repair.odb,))
$(eval $(call dpc64_stage,6_spares,flow/spares.tcl,$(DPC64_RESULTS)/6_ties.odb,))
$(eval $(call dpc64_stage,7_tree,flow/recovery_tree.tcl,$(DPC64_RESULTS)/6_spares.odb,flow/scan_restitch.tcl))
$(eval $(call dpc64_stage,7_cts,flow/recovery_cts.tcl,$(DPC64_RESULTS)/7_tree.odb,))
$(eval $(call dpc64_stage,8_grt,flow/recovery_global_route.tcl,$(DPC64_RESULTS)/7_cts.odb,))
$(eval $(call dpc64_stage,9_route,flow/detail_route.tcl,$(DPC64_RESULTS)/8_grt.odb,))
$(eval $(call dpc64_stage,10_fill,flow/fill.tcl,$(DPC64_RESULTS)/9_route.odb,))

.PHONY: dpc64-floorplan dpc64-place dpc64-spares dpc64-cts dpc64-grt dpc64-route
dpc64-floorplan: $(DPC64_RESULTS)/3_pdn.odb
dpc64-place: $(DPC64_RESULTS)/5_place.odb
dpc64-spares: $(DPC64_RESULTS)/6_spares.odb
dpc64-cts: $(DPC64_RESULTS)/7_cts.odb
dpc64-grt: $(DPC64_RESULTS)/8_grt.odb
dpc64-route: $(DPC64_RESULTS)/10_fill.odb

# FINAL STAGE

# As in release 1.4: repair on sign-off's own parasitics of the filled database, recovery beyond a margin, and the
# final layout. This timer reads every input budget of 2.0 from a register 16.7 ps earlier at SS than sign-off's
# (run 027), so the stage repairs setup to 30 ps on its own reading, which keeps the 10 ps for later metal-only
# changes at sign-off, and recovers power only beyond 35 ps.
DPC64_SETUP_MARGIN := 35
DPC64_FINAL_SETUP := 30
DPC64_SLACK := $(BUILD)/signoff/dpc64_slack

$(DPC64_SLACK)/report.json: $(DPC64_RESULTS)/10_fill.odb | $(DPC64_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run $(DPC64_CONFIG) --only slack,electrical -D layout=10_fill --out $(DPC64_SLACK) > $(DPC64_SLACK).log 2>&1 || true
	@test -f $@ || { tail -20 $(DPC64_SLACK).log; exit 1; }
	@tail -3 $(DPC64_SLACK).log

$(DPC64_STAMPS)/final.sha: FORCE $(DPC64_SLACK)/report.json | $(DPC64_RESULTS)/10_fill.odb
	$(call dpc64_stamp,final,$(DPC64_RESULTS)/10_fill.odb flow/recovery_final.tcl flow/libraries.tcl flow/open.tcl tech/rc.tcl \
	    $(SDC) $(DPC64_SDC) $(FLOW_HOOKS),$(REC_DONT_USE) $(DPC64_ENV) $(DPC64_SETUP_MARGIN) $(DPC64_FINAL_SETUP),$(SPEF_CONTENT) \
	    $(DPC64_SLACK)/parasitics/SS.spef $(DPC64_SLACK)/parasitics/FF.spef;)

$(DPC64_RESULTS)/final.odb: $(DPC64_STAMPS)/final.sha
	$(DPC64_ENV) RESULTS=$(DPC64_RESULTS) STAGE_INPUT=10_fill.odb SDC=$(DPC64_SDC) DONT_USE="$$REC_DONT_USE" \
	    RECOVER_SETUP_MARGIN=$(DPC64_SETUP_MARGIN) FINAL_SETUP_MARGIN=$(DPC64_FINAL_SETUP) ECO_SPEF=$(DPC64_SLACK)/parasitics/CORNER.spef \
	    $(LAYOUT) flow/recovery_final.tcl > $(DPC64_RESULTS)/final.log 2>&1 || { tail -30 $(DPC64_RESULTS)/final.log; exit 1; }

$(DPC64_RESULTS)/final.gds: $(DPC64_RESULTS)/final.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $@ $(DPC64_RESULTS)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' > $(DPC64_RESULTS)/gds.log 2>&1 || { tail -5 $(DPC64_RESULTS)/gds.log; exit 1; }
	@tail -1 $(DPC64_RESULTS)/gds.log

.PHONY: dpc64
dpc64: $(DPC64_RESULTS)/final.gds

# OWN CHECKS ON THE PLACED DATABASE OF RELEASE 2.0 (CI)

.PHONY: dpc64-check-place dpc64-check-floorplan dpc64-check-outline dpc64-check-outline-selftest dpc64-check-vt-placed dpc64-xcheck-placed \
    dpc64-scan-flush-placed dpc64-check-spares-placed dpc64-early dpc64-check-pins dpc64-check-pins-selftest

dpc64-check-place: $(DPC64_RESULTS)/6_spares.odb
	@for mode in $(CHECK_PLACE_MODES); do \
	    $(DPC64_ENV) RESULTS=$(DPC64_RESULTS) SDC=$(DPC64_SDC) DONT_USE="$$REC_DONT_USE" DPC_MODE=$$mode STAGE_INPUT=6_spares.odb \
	        $(LAYOUT) flow/check_place.tcl > $(DPC64_RESULTS)/6_check_$$mode.log 2>&1 \
	        || { echo "placed design check failed in mode $$mode"; grep FAIL $(DPC64_RESULTS)/6_check_$$mode.log; exit 1; }; \
	    grep "placed design check" $(DPC64_RESULTS)/6_check_$$mode.log; \
	done

dpc64-check-floorplan: $(DPC64_RESULTS)/6_spares.odb
	FLOORPLAN_CONFIG=$(DPC64_CONFIG) $(PYTHON_ODB) scripts/check_floorplan.py $(DPC64_RESULTS)/3_pdn.def $(DPC64_RESULTS)/6_spares.def $(CHECK_LEFS)

dpc64-check-vt-placed: $(DPC64_RESULTS)/6_spares.odb
	python3 scripts/check_vt.py $(DPC64_RESULTS)/6_spares.def

dpc64-xcheck-placed: $(DPC64_RESULTS)/6_spares.odb
	scripts/xcheck --netlist $(DPC64_RESULTS)/6_spares.v

dpc64-scan-flush-placed: $(DPC64_RESULTS)/6_spares.odb
	scripts/scan_flush --log $(DPC64_RESULTS)/6_spares.log $(DPC64_RESULTS)/6_spares.v

dpc64-check-spares-placed: $(DPC64_RESULTS)/6_spares.odb
	python3 scripts/check_spares.py $(DPC64_RESULTS)/6_spares.def $(CHECK_LEFS) --free

# Sign-off's early checks on the placed database of 2.0 with its spares
dpc64-early: $(DPC64_RESULTS)/6_spares.odb $(DPC64_DESIGN)
	signoff run $(DPC64_CONFIG) --early $(DPC64_RESULTS)/6_spares.def --out $(BUILD)/signoff/dpc64.early

# Every timing exception of the constraints, in both modes, on the placed database of 2.0
DPC64_EXCEPTIONS := $(BUILD)/exceptions_dpc64

.PHONY: dpc64-exceptions dpc64-check-spares-selftest
dpc64-exceptions: $(DPC64_RESULTS)/6_spares.odb
	@for mode in func shift; do \
	    $(DPC64_ENV) RESULTS=$(DPC64_RESULTS) SDC=$(DPC64_SDC) DONT_USE="$$REC_DONT_USE" STAGE_INPUT=6_spares.odb DPC_MODE=$$mode \
	        EXCEPTION_DIR=$(DPC64_EXCEPTIONS) $(LAYOUT) scripts/exception_endpoints.tcl \
	        > $(DPC64_EXCEPTIONS).$$mode.log 2>&1 || { tail -20 $(DPC64_EXCEPTIONS).$$mode.log; exit 1; }; \
	    grep -E '^(EXCEPTION|FAIL)' $(DPC64_EXCEPTIONS)/$$mode.rpt; \
	done

# The spare check must refuse the placed database of 2.0 with every other island taken out, with an island short
# of a cell, and with a spare gate wired into the logic.
dpc64-check-spares-selftest: $(DPC64_RESULTS)/6_spares.odb scripts/check_spares.py
	@mkdir -p $(PIN_TEST)
	grep -v -E -- '^ *- spare_[0-9]*[13579]_' $(DPC64_RESULTS)/6_spares.def > $(PIN_TEST)/half_islands.def
	grep -v -E -- '^ *- spare_00_nand_0 ' $(DPC64_RESULTS)/6_spares.def > $(PIN_TEST)/short_island.def
	sed -E '0,/\( spare_00_nand_0 A \)/s//( spare_00_nand_0 Y )/' $(DPC64_RESULTS)/6_spares.def > $(PIN_TEST)/used_spare.def
	@test $$(diff $(DPC64_RESULTS)/6_spares.def $(PIN_TEST)/used_spare.def | grep -c '^>') = 1 || { echo "spare not wired"; exit 1; }
	@for bad in half_islands short_island used_spare; do \
	    if python3 scripts/check_spares.py $(PIN_TEST)/$$bad.def $(CHECK_LEFS) --free > $(PIN_TEST)/$$bad.log 2>&1; then \
	        echo "spare check passed the bad layout $$bad"; exit 1; fi; \
	    grep '^FAIL' $(PIN_TEST)/$$bad.log; \
	done
	@echo "spare check self-test passed: three bad layouts were refused"

# OWN CHECKS ON THE LAYOUT OF RELEASE 2.0

DPC64_FULL := $(BUILD)/signoff/dpc64_full
.PHONY: dpc64-check-clock dpc64-check-clock-placed dpc64-check-floorplan-tree dpc64-check-vt dpc64-tech-check \
    dpc64-scan-flush dpc64-xcheck dpc64-check-spares

dpc64-check-clock-placed: $(DPC64_RESULTS)/7_cts.odb
	set -o pipefail; $(DPC64_ENV) SDC=$(DPC64_SDC) CLOCK_DB=$(DPC64_RESULTS)/7_cts.odb $(LAYOUT) scripts/clock_tree.tcl 2>&1 \
	    | grep -E '^(CLOCK|FAIL|clock tree)'

dpc64-check-clock: $(DPC64_RESULTS)/final.odb
	set -o pipefail; $(DPC64_ENV) SDC=$(DPC64_SDC) CLOCK_DB=$(DPC64_RESULTS)/final.odb CLOCK_SPEF=$(DPC64_FULL)/parasitics/CORNER.spef \
	    $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

dpc64-check-floorplan-tree: $(DPC64_RESULTS)/7_cts.odb
	FLOORPLAN_CONFIG=$(DPC64_CONFIG) $(PYTHON_ODB) scripts/check_floorplan.py $(DPC64_RESULTS)/3_pdn.def $(DPC64_RESULTS)/7_cts.def $(CHECK_LEFS)

dpc64-check-vt: $(DPC64_RESULTS)/final.odb
	python3 scripts/check_vt.py $(DPC64_RESULTS)/final.def

dpc64-tech-check: $(DPC64_RESULTS)/final.gds $(TECH_LEF)
	$(PYTHON_KLAYOUT) tech/check_tech.py $(TECH_LEF) --gds $(DPC64_RESULTS)/final.gds --layers $(LAYER_PROPERTIES)

# The chains of the final layout are those that the tree stage stitched again, spare flops included.
dpc64-scan-flush: $(DPC64_RESULTS)/final.odb
	scripts/scan_flush --log $(DPC64_RESULTS)/7_tree.log $(DPC64_RESULTS)/final.v

dpc64-xcheck: $(DPC64_RESULTS)/final.odb
	scripts/xcheck --netlist $(DPC64_RESULTS)/final.v

dpc64-check-spares: $(DPC64_RESULTS)/final.odb
	python3 scripts/check_spares.py $(DPC64_RESULTS)/final.def $(CHECK_LEFS) --free

# HAND-OFF VIEWS OF RELEASE 2.0

# The views of 2.0 carry its own copy of the interface specification, with the values that follow the entry count.
DPC64_VIEWS := $(BUILD)/views_dpc64

.PHONY: views-dpc64 views-dpc64-compare
views-dpc64: $(DPC64_RESULTS)/final.gds $(DPC64_DESIGN)
	$(DPC64_ENV) $(MAKE) --no-print-directory views VIEW_RESULTS=$(DPC64_RESULTS) VIEWS=$(DPC64_VIEWS) \
	    VIEW_SIGNOFF=$(DPC64_FULL) VIEW_CONFIG=$(DPC64_CONFIG) VIEW_INTERFACE=$(DPC64_SOURCE)/doc/interface.rst

# Port timing of the SS model of 2.0 against that of 1.4.1 (a report for doc/integration.rst)
views-dpc64-compare: views-dpc64 views-metal
	python3 scripts/compare_views.py $(METAL_VIEWS)/dpc_SS.lib $(DPC64_VIEWS)/dpc_SS.lib --corner SS

# The final layout of 1.4, which 2.0 and 1.4.1 leave as it is, must still rebuild to its checksum.
check-frozen-layouts: $(BASE_RESULTS)/final.odb

# PICTURES

# runs/027-placed.png: cells, labelled macros, the clock nets and the spare islands of the final layout of 2.0.
# doc/layout.png, at the head of the README, is that picture at half the scale (ImageMagick), since the viewer
# draws no cell rows at a coarser scale.
DPC64_PICTURES := $(BUILD)/dpc64_pictures

.PHONY: dpc64-pictures
dpc64-pictures: $(DPC64_RESULTS)/final.odb scripts/picture_placement.tcl
	@mkdir -p $(DPC64_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DPC64_RESULTS)/final.def PICTURE=$(DPC64_PICTURES)/placed.png PICTURE_SPARES=1 \
	    openroad -no_splash -exit scripts/picture_placement.tcl > $(DPC64_PICTURES)/placed.log 2>&1 \
	    || { tail -5 $(DPC64_PICTURES)/placed.log; exit 1; }
	@grep '^picture:' $(DPC64_PICTURES)/placed.log
	convert $(DPC64_PICTURES)/placed.png -resize 50% $(DPC64_PICTURES)/small.png
	cp $(DPC64_PICTURES)/placed.png runs/027-placed.png
	cp $(DPC64_PICTURES)/small.png doc/layout.png

# GRID

.PHONY: dpc64-check-straps dpc64-power-sources
dpc64-check-straps: $(DPC64_RESULTS)/3_pdn.odb
	$(PYTHON_ODB) scripts/check_straps.py $(DPC64_RESULTS)/3_pdn.def $(CHECK_LEFS)

# The [power] feed points of signoff/dpc64_common.toml, from the supply pins of the grid of 2.0.
dpc64-power-sources: $(DPC64_RESULTS)/3_pdn.odb
	@$(PYTHON_ODB) scripts/power_sources.py $(DPC64_RESULTS)/3_pdn.def $(CHECK_LEFS) 2>/dev/null | grep -v '^\[\|ORD-0039'

# DEEPENED PATHS

# Worst setup slack at placement into the free lists, UR engine, pair counters and containment fold, at 40 entries
# (the placed database of 1.3) and at 64 (that of 2.0); a report for doc/plan.rst.
DEEP_PATHS := $(BUILD)/deep_paths
DEEP_REPORT = $(GRADE_ENV) DPC_MODE=func DEEP_SDC=$(1) DEEP_DEF=$(2) DEEP_REPORT=$(DEEP_PATHS)/$(3).rpt \
    $(LAYOUT) scripts/deep_paths.tcl > $(DEEP_PATHS)/$(3).log 2>&1

.PHONY: dpc64-deep-paths dpc64-deep-paths-selftest
dpc64-deep-paths: $(DPC64_RESULTS)/6_spares.odb $(GRADE_RESULTS)/6_ties.odb
	@mkdir -p $(DEEP_PATHS)
	$(call DEEP_REPORT,$(SDC),$(GRADE_RESULTS)/6_ties.def,entries40) || { cat $(DEEP_PATHS)/entries40.rpt; exit 1; }
	$(call DEEP_REPORT,$(SDC),$(DPC64_RESULTS)/6_spares.def,entries64) || { cat $(DEEP_PATHS)/entries64.rpt; exit 1; }
	@cat $(DEEP_PATHS)/entries40.rpt $(DEEP_PATHS)/entries64.rpt

# The report must refuse constraints without the clock clk.
dpc64-deep-paths-selftest: $(DPC64_RESULTS)/6_spares.odb
	@mkdir -p $(DEEP_PATHS)
	grep -v '^create_clock -name clk ' $(SDC) > $(DEEP_PATHS)/no_clk.sdc
	@test $$(diff $(SDC) $(DEEP_PATHS)/no_clk.sdc | grep -c '^<') = 1 || { echo "clock clk not removed"; exit 1; }
	@if $(call DEEP_REPORT,$(DEEP_PATHS)/no_clk.sdc,$(DPC64_RESULTS)/6_spares.def,no_clk); then \
	    echo "deep path report passed constraints without clk"; exit 1; fi
	@grep '^FAIL' $(DEEP_PATHS)/no_clk.rpt
	@echo "deep path self-test passed: the constraints without clk were refused"
equivalence-dpc64-placed: $(DPC64_RESULTS)/6_spares.odb $(DPC64_NETLIST)
equivalence-dpc64: $(DPC64_RESULTS)/final.odb $(DPC64_NETLIST)

# OUTLINE

# The die must be the one that 52% starting utilization gives the synthesized netlist of 2.0 (doc/plan.rst), within
# the goal of signoff/dpc64.limits.toml. The self-test gives the check a synthesized area 10% larger.
DPC64_DIE_GOAL := $(shell sed -n '/figure = "die_area_um2"/{n;s/^max = //p}' signoff/dpc64.limits.toml)

dpc64-check-outline: $(DPC64_RESULTS)/2_floorplan.odb
	@test -n "$(DPC64_DIE_GOAL)" || { echo "no die_area_um2 goal in signoff/dpc64.limits.toml"; exit 1; }
	python3 scripts/check_outline.py $(dir $(DPC64_NETLIST))synth_area.txt $(DPC64_RESULTS)/2_floorplan.def --max-die $(DPC64_DIE_GOAL)

dpc64-check-outline-selftest: $(DPC64_RESULTS)/2_floorplan.odb
	@mkdir -p $(PIN_TEST)
	awk '$$1 == "area" {$$2 = $$2 * 1.1} {print}' $(dir $(DPC64_NETLIST))synth_area.txt > $(PIN_TEST)/larger_area.txt
	@if python3 scripts/check_outline.py $(PIN_TEST)/larger_area.txt $(DPC64_RESULTS)/2_floorplan.def --max-die $(DPC64_DIE_GOAL) \
	        > $(PIN_TEST)/larger_area.log 2>&1; then echo "outline check passed a 10% larger synthesized area"; exit 1; fi
	@grep '^FAIL' $(PIN_TEST)/larger_area.log
	@echo "outline check self-test passed: the larger area was refused"

# PINS AGAINST RELEASE 1.4.1

# The pins move with the outline, but every port stays on its edge and in its order there. Releases 1.1 to 1.4.1
# keep the pins of the floorplan of 1.0 (sign-off's frozen checks), so the placed check compares with that.

dpc64-check-pins-placed: $(DPC64_RESULTS)/6_spares.odb $(RESULTS)/2_floorplan.odb
	python3 scripts/check_pins.py $(RESULTS)/2_floorplan.def $(DPC64_RESULTS)/6_spares.def

dpc64-check-pins: $(DPC64_RESULTS)/final.odb $(METAL_RESULTS)/final.odb
	python3 scripts/check_pins.py $(METAL_RESULTS)/final.def $(DPC64_RESULTS)/final.def

# The check must refuse a layout with two neighbouring pins of the west edge swapped, one with a pin left out and
# one with a pin half a track off its track.
dpc64-check-pins-selftest: $(DPC64_RESULTS)/6_spares.odb $(RESULTS)/2_floorplan.odb
	@mkdir -p $(PIN_TEST)
	sed -e 's/^    - st0_req_valid + NET st0_req_valid /    - PIN_SWAP + NET st0_req_valid /' \
	    -e 's/^    - st0_req_ready + NET st0_req_ready /    - st0_req_valid + NET st0_req_ready /' \
	    -e 's/^    - PIN_SWAP + NET st0_req_valid /    - st0_req_ready + NET st0_req_valid /' \
	    $(DPC64_RESULTS)/6_spares.def > $(PIN_TEST)/swapped.def
	@test $$(diff $(DPC64_RESULTS)/6_spares.def $(PIN_TEST)/swapped.def | grep -c '^>') = 2 || { echo "pins not swapped"; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"\n    - cpl_ready \+ NET cpl_ready .*?;\n", "\n", text, count=1, flags=re.S); \
	    text = re.sub(r"^PINS (\d+) ;", lambda m: f"PINS {int(m.group(1)) - count} ;", text, flags=re.M); \
	    open(sys.argv[2], "w").write(text); sys.exit(0 if count == 1 else 1)' $(DPC64_RESULTS)/6_spares.def $(PIN_TEST)/missing.def
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(\n    - st0_req_valid \+ NET st0_req_valid .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)", \
	        lambda m: m.group(1) + str(int(m.group(2)) + 24), text, count=1, flags=re.S); \
	    open(sys.argv[2], "w").write(text); sys.exit(0 if count == 1 else 1)' $(DPC64_RESULTS)/6_spares.def $(PIN_TEST)/off_track.def
	@for bad in swapped missing off_track; do \
	    if python3 scripts/check_pins.py $(RESULTS)/2_floorplan.def $(PIN_TEST)/$$bad.def > $(PIN_TEST)/$$bad.log 2>&1; then \
	        echo "pin check passed the bad layout $$bad"; exit 1; fi; \
	    grep -m 2 '^FAIL' $(PIN_TEST)/$$bad.log; \
	done
	@echo "pin check self-test passed: the three bad layouts were refused"
include dpc64/top.mk
include dpc64/bench.mk

# ABSTRACT OF 2.0 IN A TOP

.PHONY: dpc64-top-abstract dpc64-top-abstract-selftest
dpc64-top-abstract: views-dpc64
	$(MAKE) --no-print-directory top-abstract TOP_LEF=$(DPC64_VIEWS)/dpc.lef

dpc64-top-abstract-selftest: views-dpc64
	$(MAKE) --no-print-directory top-abstract-selftest TOP_LEF=$(DPC64_VIEWS)/dpc.lef
