SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS := 8
BUILD := build
RESULTS := $(BUILD)/dpc
STAMPS := $(RESULTS)/stamps
PYTHON_ODB := openroad -python -no_splash -exit
PYTHON_KLAYOUT := $(or $(PYTHON_EXE),python3)

include tools/tools.mk

# PLATFORM

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
kit_libs = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(2),$(group))))

# LVT is the main flavour and SLVT is allowed. RVT is read only for the clock gate cell that the RTL instantiates.
export LIB_SS := $(call kit_libs,LVT SLVT,SS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export LIB_FF := $(call kit_libs,LVT SLVT,FF) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
LIB_TT := $(call kit_libs,LVT SLVT,TT) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
export MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_256x34.lib
export CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export TECH_LEF := $(BUILD)/tech/asap7_7m.lef
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Fractional-drive cells crowd the pins; scan flops and clock gates come only from scan insertion and the RTL;
# DFFHQx4 has no scan twin; the design has no falling-edge flop or latch.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* *_ASAP7_75t_R

# DESIGN

design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES ?= $(call design_field,files)
export RTL_INCLUDES ?= $(call design_field,inc)
export SDC := constraints/dpc.sdc
export NETLIST := $(RESULTS)/synth/dpc.v
export RESULTS THREADS

# The flow times the functional clocks with scan_en free, so that the shift paths get hold repair.
export DPC_MODE := layout

# STAMPS

# A stage runs again when the content of its inputs changes, whatever their dates.
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; fi
endef

FORCE:
.PHONY: FORCE all tech tech-check tech-check-selftest synth floorplan place cts route eco gds signoff check-clock check-clock-routed check-clock-selftest \
        check-vt-final check-floorplan check-straps check-vt \
        equivalence early clean power-sources floorplan-picture drop-map

all: place

# TECHNOLOGY

tech: $(TECH_LEF)

$(STAMPS)/tech.sha: FORCE
	$(call stamp,tech,$(KIT_TECH_LEF) tech/make_tech_lef.py)

$(TECH_LEF): $(STAMPS)/tech.sha
	@mkdir -p $(dir $@)
	python3 tech/make_tech_lef.py $(KIT_TECH_LEF) $@

tech-check: $(TECH_LEF)
	python3 tech/check_tech.py $(TECH_LEF) $(if $(wildcard $(RESULTS)/final.gds),--gds $(RESULTS)/final.gds --layers $(LAYER_PROPERTIES))

# The check must refuse the kit's own LEF and a GDS with a shape on M8.
tech-check-selftest: $(TECH_LEF)
	@mkdir -p $(BUILD)/tech
	$(PYTHON_KLAYOUT) tech/bad_gds.py $(BUILD)/tech/shape_on_m8.gds 80
	@if python3 tech/check_tech.py $(KIT_TECH_LEF); then echo "tech check passed the kit LEF"; exit 1; fi
	@if $(PYTHON_KLAYOUT) tech/check_tech.py $(TECH_LEF) --gds $(BUILD)/tech/shape_on_m8.gds --layers $(LAYER_PROPERTIES); then \
	    echo "tech check passed a GDS with a shape on M8"; exit 1; fi
	@echo "tech check self-test passed: both bad inputs were refused"

# SYNTHESIS

synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	$(call stamp,synth,$(RTL_FILES) $(SDC) tools/synth.tcl $(LIB_SS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(DONT_USE) $(RTL_INCLUDES) $(RTL_FILES))

$(NETLIST): $(STAMPS)/synth.sha | $(TECH_LEF)
	@mkdir -p $(dir $@)
	DPC_MODE=func $(SYNTHESIZE) $(dir $@) $(SDC) $(RTL_FILES) > $(dir $@)/synth.log 2>&1 || { tail -20 $(dir $@)/synth.log; exit 1; }
	@$(SYNTH_TIMING_NOTES) $(dir $@)/synth.log || true

# LAYOUT STAGES

# stage NAME, SCRIPT, INPUT DATABASE, OTHER INPUTS
define layout_stage
$(STAMPS)/$(1).sha: FORCE $(4) | $(3)
	$$(call stamp,$(1),$(3) $(2) $(4) flow/libraries.tcl flow/open.tcl tech/rc.tcl $(SDC) $(FLOW_HOOKS))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha | $(3)
	STAGE_INPUT=$(notdir $(3)) $$(LAYOUT) $(2) > $(RESULTS)/$(1).log 2>&1 || { tail -30 $(RESULTS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_setup,flow/setup.tcl,$(NETLIST),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_SS) $(LIB_FF) $(MACRO_LIBS)))
$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,$(RESULTS)/1_setup.odb,tech/tracks.tcl))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(RESULTS)/2_floorplan.odb,))
$(eval $(call layout_stage,4_scan,flow/scan_swap.tcl,$(RESULTS)/3_pdn.odb,))
$(eval $(call layout_stage,5_place,flow/place.tcl,$(RESULTS)/4_scan.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,6_repair,flow/repair.tcl,$(RESULTS)/5_place.odb,))
$(eval $(call layout_stage,7_cts,flow/cts.tcl,$(RESULTS)/6_repair.odb,))
$(eval $(call layout_stage,8_grt,flow/global_route.tcl,$(RESULTS)/7_cts.odb,))
$(eval $(call layout_stage,9_route,flow/detail_route.tcl,$(RESULTS)/8_grt.odb,))
$(eval $(call layout_stage,10_fill,flow/fill.tcl,$(RESULTS)/9_route.odb,))

# The ECO stage repairs what sign-off's own parasitics show on the filled database, and gives the final layout.
SLACK_REPORT := $(BUILD)/signoff/slack/report.json
export ECO_SPEF := $(BUILD)/signoff/slack/parasitics/CORNER.spef

$(SLACK_REPORT): $(RESULTS)/10_fill.odb
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/dpc.toml --only slack,electrical -D layout=10_fill --out $(BUILD)/signoff/slack > $(BUILD)/signoff/slack.log 2>&1 || true
	@test -f $@ || { tail -20 $(BUILD)/signoff/slack.log; exit 1; }
	@tail -3 $(BUILD)/signoff/slack.log

$(eval $(call layout_stage,final,flow/eco.tcl,$(RESULTS)/10_fill.odb,$(SLACK_REPORT)))

floorplan: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/6_repair.odb
cts: $(RESULTS)/7_cts.odb
route: $(RESULTS)/10_fill.odb
eco: $(RESULTS)/final.odb

# GDS

# The kit's SRAM macros have no layout, so their cells stay empty; sign-off takes them as black boxes.
gds: $(RESULTS)/final.gds

$(RESULTS)/final.gds: $(RESULTS)/final.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $@ $(RESULTS)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' > $(RESULTS)/gds.log 2>&1 || { tail -5 $(RESULTS)/gds.log; exit 1; }
	@tail -1 $(RESULTS)/gds.log

# ECO OF RELEASE 1.1

include eco/eco.mk

# RELEASE 1.2

include recovery.mk
include grade.mk

# RELEASE 1.4

include base.mk
include metal.mk

# RELEASE 2.0

include dpc64/dpc64.mk

# HAND-OFF VIEWS

# The views are made from the final layout of VIEW_RESULTS, release 1.0 unless the ECO names its own.
VIEW_RESULTS ?= $(RESULTS)
export VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dpc_$(corner).lib $(VIEWS)/dpc_$(corner).spef) $(VIEWS)/dpc.lef \
    $(VIEWS)/dpc.gds $(VIEWS)/dpc.v $(foreach mode,$(VIEW_MODES),$(VIEWS)/dpc_$(mode).sdc) $(VIEWS)/asap7_7m.lef \
    $(VIEWS)/dpc.png $(VIEWS)/model_compare.rpt $(VIEWS)/interface.rst
VIEW_CHECKS := $(VIEW_WORK)/tech.ok $(VIEW_WORK)/abstract.ok $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/sdc_$(mode).ok)

# The views carry the parasitics that a sign-off run (VIEW_SIGNOFF, of VIEW_CONFIG) extracted from the same final
# layout, one SPEF a corner, and the routed design is timed on them for the model comparison. CORNER stands for the
# corner. Without that run, it is made here.
VIEW_SIGNOFF ?= $(BUILD)/signoff/full
VIEW_CONFIG ?= signoff/dpc.toml
DESIGN_SPEF := $(VIEW_SIGNOFF)/parasitics/CORNER.spef

.PHONY: views views-compare-selftest views-check-selftest

views: $(VIEW_FILES) $(VIEW_CHECKS) tech-check
	@tail -1 $(VIEWS)/model_compare.rpt
	@echo "views in $(VIEWS): $(notdir $(VIEW_FILES))"

# The models are written from a copy of the constraints without the driving cell of the inputs, which would
# otherwise count into every arc of the model. They take the flow's mode, which times the shift paths at the
# functional clock beside the functional ones, so that the scan ports get their arcs too.
$(VIEW_WORK)/dpc_model.sdc: $(SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_SIGNOFF)/report.json: | $(VIEW_RESULTS)/final.gds
	@mkdir -p $(dir $@)
	signoff run $(VIEW_CONFIG) -j 4 --out $(VIEW_SIGNOFF) > $(VIEW_SIGNOFF).log 2>&1; echo $$? > $(VIEW_SIGNOFF).status
	@test -f $@ || { tail -20 $(VIEW_SIGNOFF).log; exit 1; }

$(VIEW_WORK)/parasitics.ok: $(VIEW_SIGNOFF)/report.json $(VIEW_RESULTS)/final.odb scripts/check_parasitics_source.py
	@mkdir -p $(dir $@)
	python3 scripts/check_parasitics_source.py $(VIEW_SIGNOFF)/report.json $(VIEW_RESULTS)/final.def --corners $(VIEW_CORNERS)
	@touch $@

$(VIEWS)/dpc_%.spef: $(VIEW_WORK)/parasitics.ok
	cp $(subst CORNER,$*,$(DESIGN_SPEF)) $@

$(VIEWS)/dpc_%.lib: $(VIEWS)/dpc_%.spef $(VIEW_RESULTS)/final.odb $(VIEW_WORK)/dpc_model.sdc flow/views.tcl
	VIEW_CORNER=$* VIEW_LIBS="$(LIB_$*)" VIEW_SDC=$(VIEW_WORK)/dpc_model.sdc DPC_MODE=layout RESULTS=$(VIEW_RESULTS) \
	    $(LAYOUT) flow/views.tcl > $(VIEW_WORK)/dpc_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/dpc_$*.log; exit 1; }

# The SS session writes the abstract too.
$(VIEWS)/dpc.lef: $(VIEWS)/dpc_SS.lib
	@test -s $@

$(VIEWS)/dpc.gds: $(VIEW_RESULTS)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/dpc.v: $(VIEW_RESULTS)/final.odb
	@mkdir -p $(dir $@)
	cp $(VIEW_RESULTS)/final.v $@

# The interface specification of the release whose layout the views hold
VIEW_INTERFACE ?= doc/interface.rst

$(VIEWS)/interface.rst: $(VIEW_INTERFACE)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/asap7_7m.lef: $(TECH_LEF)
	@mkdir -p $(dir $@)
	cp $< $@

# One SDC a mode, with the reference register and every budget written out.
$(foreach mode,$(VIEW_MODES),$(VIEWS)/dpc_$(mode).sdc): $(VIEWS)/dpc_%.sdc: $(VIEW_RESULTS)/final.odb $(SDC) flow/views_sdc.tcl \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dpc_$(corner).spef)
	RESULTS=$(VIEW_RESULTS) DPC_MODE=$* VIEW_LIBS_SS="$(LIB_SS)" VIEW_LIBS_TT="$(LIB_TT)" VIEW_LIBS_FF="$(LIB_FF)" \
	    $(LAYOUT) flow/views_sdc.tcl > $(VIEW_WORK)/dpc_$*_sdc.log 2>&1 || { tail -20 $(VIEW_WORK)/dpc_$*_sdc.log; exit 1; }

$(VIEWS)/dpc.png: $(VIEW_RESULTS)/final.odb scripts/picture.tcl
	@mkdir -p $(VIEW_WORK)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(VIEW_RESULTS)/final.def PICTURE=$@ \
	    openroad -no_splash -exit scripts/picture.tcl > $(VIEW_WORK)/picture.log 2>&1 || { tail -5 $(VIEW_WORK)/picture.log; exit 1; }

# MODEL COMPARISON

$(VIEW_WORK)/timing_%.txt: $(VIEW_RESULTS)/final.odb $(VIEW_WORK)/dpc_model.sdc flow/views_timing.tcl $(VIEW_WORK)/parasitics.ok
	VIEW_CORNER=$* VIEW_LIBS="$(LIB_$*)" VIEW_SDC=$(VIEW_WORK)/dpc_model.sdc DPC_MODE=layout DESIGN_SPEF=$(DESIGN_SPEF) \
	    VIEW_TIMING=$@ RESULTS=$(VIEW_RESULTS) $(LAYOUT) flow/views_timing.tcl > $(VIEW_WORK)/timing_$*.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/timing_$*.log; exit 1; }

$(VIEWS)/model_compare.rpt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dpc_$(corner).lib $(VIEW_WORK)/timing_$(corner).txt) \
        scripts/compare_models.py
	python3 scripts/compare_models.py $@ \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/dpc_$(corner).lib $(VIEW_WORK)/timing_$(corner).txt)

# The comparison must refuse a model cut off halfway and a design report that lacks one port group.
views-compare-selftest: $(VIEWS)/dpc_SS.lib $(VIEW_WORK)/timing_SS.txt
	@mkdir -p $(VIEW_WORK)/selftest
	head -c $$(( $$(stat -c %s $(VIEWS)/dpc_SS.lib) / 2 )) $(VIEWS)/dpc_SS.lib > $(VIEW_WORK)/selftest/truncated.lib
	@if python3 scripts/compare_models.py $(VIEW_WORK)/selftest/truncated.rpt \
	        --corner SS $(VIEW_WORK)/selftest/truncated.lib $(VIEW_WORK)/timing_SS.txt; then \
	    echo "model comparison passed a truncated model"; exit 1; fi
	grep -v '^port_contain' $(VIEW_WORK)/timing_SS.txt > $(VIEW_WORK)/selftest/no_contain.txt
	@if python3 scripts/compare_models.py $(VIEW_WORK)/selftest/no_contain.rpt \
	        --corner SS $(VIEWS)/dpc_SS.lib $(VIEW_WORK)/selftest/no_contain.txt; then \
	    echo "model comparison passed a design report without port_contain"; exit 1; fi
	@echo "model comparison self-test passed: both bad inputs were refused"

# VIEW CHECKS

$(VIEW_WORK)/tech.ok: $(VIEWS)/asap7_7m.lef $(VIEWS)/dpc.gds tech/check_tech.py
	@mkdir -p $(VIEW_WORK)
	$(PYTHON_KLAYOUT) tech/check_tech.py $(VIEWS)/asap7_7m.lef --gds $(VIEWS)/dpc.gds --layers $(LAYER_PROPERTIES)
	@touch $@

check_abstract = VIEW_TECH_LEF=$(VIEWS)/asap7_7m.lef VIEW_LEF=$(1) openroad -no_splash -exit flow/views_lef_check.tcl

$(VIEW_WORK)/abstract.ok: $(VIEWS)/dpc.lef $(VIEWS)/asap7_7m.lef flow/views_lef_check.tcl
	set -o pipefail; $(call check_abstract,$<) 2>&1 | grep -E '^(SUPPLY|SIGNAL|OBSTRUCTIONS|FAIL|abstract)'
	@touch $@

# A mode's SDC reads on its own in a fresh timer with the netlist, without a message, and sources nothing.
check_sdc = VIEW_LIBS="$(LIB_SS)" VIEW_NETLIST=$(VIEWS)/dpc.v CHECK_SDC=$(1) sta -no_splash -exit flow/views_sdc_check.tcl \
        > $(2) 2>&1 && ! grep -nE '^\s*source|::env|getenv' $(1) && head -1 $(1) | grep -q '^\# Generated' \
    && awk '/^CONSTRAINTS BEGIN/ { inside = 1; next } /^CONSTRAINTS END/ { done = 1; inside = 0 } \
        inside { print; messages++ } END { exit !(done && !messages) }' $(2)

$(VIEW_WORK)/sdc_%.ok: $(VIEWS)/dpc_%.sdc $(VIEWS)/dpc.v flow/views_sdc_check.tcl
	$(call check_sdc,$<,$(VIEW_WORK)/sdc_$*.log) || { echo "$< does not read on its own"; exit 1; }
	@touch $@

# The checks must refuse an SDC that names a missing port, an abstract without its VDD pin, and parasitics of a
# sign-off run on another layout than the views'.
views-check-selftest: $(VIEWS)/dpc_func.sdc $(VIEWS)/dpc.lef $(VIEWS)/dpc.v $(VIEWS)/asap7_7m.lef $(VIEW_WORK)/parasitics.ok
	@mkdir -p $(VIEW_WORK)/selftest
	{ cat $(VIEWS)/dpc_func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } > $(VIEW_WORK)/selftest/unmatched.sdc
	@if $(call check_sdc,$(VIEW_WORK)/selftest/unmatched.sdc,$(VIEW_WORK)/selftest/unmatched.log); then \
	    echo "SDC check passed a constraint on a missing port"; exit 1; fi
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(VIEWS)/dpc.lef > $(VIEW_WORK)/selftest/no_vdd.lef
	@if $(call check_abstract,$(VIEW_WORK)/selftest/no_vdd.lef) > $(VIEW_WORK)/selftest/no_vdd.log 2>&1; then \
	    echo "abstract check passed a LEF without VDD"; exit 1; fi
	@grep -E '^(FAIL|abstract)' $(VIEW_WORK)/selftest/no_vdd.log
	@mkdir -p $(VIEW_WORK)/selftest/changed/$(dir $(VIEW_RESULTS)/final.def)
	sed '0,/^DESIGN dpc ;/s//DESIGN dpx ;/' $(VIEW_RESULTS)/final.def > $(VIEW_WORK)/selftest/changed/$(VIEW_RESULTS)/final.def
	@if (cd $(VIEW_WORK)/selftest/changed && python3 $(CURDIR)/scripts/check_parasitics_source.py \
	        $(abspath $(VIEW_SIGNOFF))/report.json $(VIEW_RESULTS)/final.def); then \
	    echo "parasitics check passed a layout that sign-off did not extract"; exit 1; fi
	@echo "view check self-test passed: all three bad inputs were refused"

# PICTURES

# The committed doc/floorplan.png is made by this target.
floorplan-picture: $(BUILD)/floorplan.png
	cp $< doc/floorplan.png

$(BUILD)/floorplan.png: $(RESULTS)/3_pdn.odb scripts/floorplan_picture.py
	$(PYTHON_KLAYOUT) scripts/floorplan_picture.py $@ $(RESULTS)/3_pdn.def $(CHECK_LEFS)

# Drop maps from the node voltages of sign-off's static IR analysis of the final layout.
IR_DIR ?= $(BUILD)/signoff/full/ir

drop-map: $(BUILD)/ir_VDD.png $(BUILD)/ir_VSS.png

$(BUILD)/ir_VDD.png $(BUILD)/ir_VSS.png: $(BUILD)/ir_%.png: $(IR_DIR)/%.voltage.csv $(IR_DIR)/%.log $(RESULTS)/final.def scripts/drop_map.py scripts/floorplan_picture.py
	$(PYTHON_KLAYOUT) -B scripts/drop_map.py $@ $< $(RESULTS)/final.def $(MACRO_LEFS)

# CHECKS

CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan: $(RESULTS)/6_repair.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(RESULTS)/3_pdn.def $(RESULTS)/6_repair.def $(CHECK_LEFS)

check-straps: $(RESULTS)/3_pdn.odb
	$(PYTHON_ODB) scripts/check_straps.py $(RESULTS)/3_pdn.def $(CHECK_LEFS)

check-vt: $(RESULTS)/6_repair.odb
	python3 scripts/check_vt.py $(RESULTS)/6_repair.def

check-vt-final: $(RESULTS)/final.odb
	python3 scripts/check_vt.py $(RESULTS)/final.def

# Insertion and skew of clk: the tree as built on placement estimates, and the routed tree on sign-off's parasitics.
check-clock: $(RESULTS)/7_cts.odb
	set -o pipefail; CLOCK_DB=$(RESULTS)/7_cts.odb $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

check-clock-routed: $(RESULTS)/final.odb
	set -o pipefail; CLOCK_DB=$(RESULTS)/final.odb CLOCK_SPEF=$(BUILD)/signoff/full/parasitics/CORNER.spef \
	    $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

# The check must fail on the same tree with a skew limit under the measured skew.
check-clock-selftest: $(RESULTS)/7_cts.odb
	@if CLOCK_DB=$(RESULTS)/7_cts.odb CLOCK_MAX_SKEW=20 $(LAYOUT) scripts/clock_tree.tcl > $(BUILD)/clock_selftest.log 2>&1; then \
	    echo "clock check passed a 20 ps skew limit"; exit 1; fi
	@grep -E '^(FAIL|clock tree)' $(BUILD)/clock_selftest.log
	@echo "clock check self-test passed: the lowered limit was refused"

# The [power] feed points of signoff/dpc.toml, from the supply pins of the grid.
power-sources: $(RESULTS)/3_pdn.odb
	@$(PYTHON_ODB) scripts/power_sources.py $(RESULTS)/3_pdn.def $(CHECK_LEFS) 2>/dev/null | grep -v '^\[\|ORD-0039'

# No control output is unknown after reset in a four-state run, and a copy of the RTL without one reset is refused.
# The netlist forms run the same bench on a netlist with the cell models, and must refuse a copy in which one
# register of st0_req_ready has no driver on D. XCHECK_NETLIST names the netlist of xcheck-netlist, such as an ECO's.
.PHONY: xcheck xcheck-final xcheck-netlist
xcheck:
	scripts/xcheck

xcheck-final: $(RESULTS)/final.odb
	scripts/xcheck --netlist $(RESULTS)/final.v

xcheck-netlist:
	@test -n "$(XCHECK_NETLIST)" || { echo "xcheck-netlist needs XCHECK_NETLIST, the netlist to simulate"; exit 1; }
	scripts/xcheck --netlist $(XCHECK_NETLIST)

# SCAN

# Every chain is flushed through the placed netlist, or through SCAN_NETLIST where that is given. The self-test
# must see a copy with one chain cut short and a copy with one scan enable tied low refused.
.PHONY: scan-flush scan-flush-final scan-flush-selftest

scan-flush: $(RESULTS)/6_repair.odb
	scripts/scan_flush --log $(RESULTS)/5_place.log $(or $(SCAN_NETLIST),$(RESULTS)/6_repair.v)

scan-flush-final: $(RESULTS)/final.odb
	scripts/scan_flush --log $(RESULTS)/5_place.log $(RESULTS)/final.v

scan-flush-selftest: $(RESULTS)/6_repair.odb
	scripts/scan_flush --log $(RESULTS)/5_place.log --selftest $(RESULTS)/6_repair.v

# EQUIVALENCE

# The equivalence target comes with the tool commands (tools/tools.mk).

# TIMING EXCEPTIONS

# Endpoints under each exception of each mode, on the placed database. In mode func no exception may cover a path
# that the clock or a port budget should time. The self-test adds a false path from port_contain, which must be
# refused.
EXCEPTIONS := $(BUILD)/exceptions
.PHONY: exceptions exceptions-selftest

exceptions: $(RESULTS)/6_repair.odb
	@for mode in func shift; do \
	    STAGE_INPUT=6_repair.odb DPC_MODE=$$mode EXCEPTION_DIR=$(EXCEPTIONS) $(LAYOUT) scripts/exception_endpoints.tcl \
	        > $(EXCEPTIONS).$$mode.log 2>&1 || { tail -20 $(EXCEPTIONS).$$mode.log; exit 1; }; \
	    grep -E '^(EXCEPTION|FAIL)' $(EXCEPTIONS)/$$mode.rpt; \
	done

exceptions-selftest: $(RESULTS)/6_repair.odb
	@mkdir -p $(EXCEPTIONS)/bad
	cat $(SDC) tests/cases/blanket_exception.sdc > $(EXCEPTIONS)/bad/dpc.sdc
	@if STAGE_INPUT=6_repair.odb DPC_MODE=func SDC=$(EXCEPTIONS)/bad/dpc.sdc EXCEPTION_DIR=$(EXCEPTIONS)/bad \
	    $(LAYOUT) scripts/exception_endpoints.tcl > $(EXCEPTIONS)/bad.log 2>&1; then \
	    echo "exception check passed a false path over functional inputs"; exit 1; fi
	@grep -m3 '^FAIL' $(EXCEPTIONS)/bad/func.rpt
	@echo "exception check self-test passed: the added false path was refused"

# SIGN-OFF, EARLY

early: $(RESULTS)/6_repair.odb
	signoff run signoff/dpc.toml --early $(RESULTS)/6_repair.def --out $(BUILD)/signoff/dpc.early

# SIGN-OFF, FULL

# From a clean checkout this builds every release: 1.0 to its GDS, the ECO of 1.1 on it, the layouts of 1.2, 1.3
# and 1.4, the metal-only change of 1.4.1 on 1.4, and the layout of 2.0. It signs off 2.0 and 1.4.1, which ship,
# with the release bars (--release), and 1.0, whose RTL is frozen. Releases 1.1, 1.2, 1.3 and 1.4 are rebuilt and
# held to their recorded checksums (check-frozen-layouts); their sign-off stands on their recorded runs. A sign-off
# run of 1.x takes about 45 minutes at four threads and 16 GB, and one of 2.0 more, so 2.0 runs alone and then 1.0
# beside 1.4.1. No other large job should run beside them. It writes the hand-off views of 1.0, 1.4.1 and 2.0 from
# their sign-off parasitics and runs our own checks on their layouts; the checks run even where sign-off fails, and
# the target fails if any of them does, unless it is listed by name in signoff/pending, where it counts as open.
SIGNOFF_CHECKS := check-clock-routed check-floorplan check-straps check-vt-final tech-check scan-flush-final xcheck-final \
    check-place check-vt exceptions scan-flush equivalence early
SIGNOFF_FROZEN_CHECKS := check-frozen-layouts check-frozen-layouts-selftest
SIGNOFF_METAL_CHECKS := metal-check-clock metal-check-vt metal-tech-check metal-scan-flush metal-xcheck metal-map-selftest \
    equivalence-metal metal-check-spares
SIGNOFF_DPC64_CHECKS := dpc64-check-clock dpc64-check-floorplan-tree dpc64-check-vt dpc64-tech-check dpc64-scan-flush \
    dpc64-xcheck equivalence-dpc64 dpc64-check-spares dpc64-check-outline dpc64-check-pins dpc64-deep-paths \
    dpc64-late-xbar dpc64-late-xbar-selftest
SIGNOFF_VIEW_CHECKS := views views-metal views-dpc64 views-check-selftest dpc64-top-abstract dpc64-top-abstract-selftest \
    views-dpc64-compare

# run NAME, CONFIG, OUTPUT FOLDER, OPTIONS: a sign-off run in the background, its exit code kept beside its log
signoff_run = { signoff run $(2) -j 4 $(4) --out $(3) > $(3).log 2>&1; echo $$? > $(3).status; }

signoff: $(RESULTS)/final.gds $(ECO_RESULTS)/final.gds $(REC_RESULTS)/final.gds $(GRADE_RESULTS)/final.gds \
        $(BASE_RESULTS)/final.gds $(METAL_RESULTS)/final.gds $(DPC64_RESULTS)/final.gds $(GRADE_DESIGN) $(METAL_DESIGN) \
        $(METAL_NETLIST) $(DPC64_DESIGN)
	@mkdir -p $(BUILD)/signoff
	$(call signoff_run,2.0,$(DPC64_CONFIG),$(DPC64_FULL),--release)
	@tail -1 $(DPC64_FULL).log
	$(call signoff_run,1.0,signoff/dpc.toml,$(BUILD)/signoff/full) & $(call signoff_run,1.4.1,$(METAL_CONFIG),$(METAL_FULL),--release) & wait
	@tail -1 $(BUILD)/signoff/full.log
	@tail -1 $(METAL_FULL).log
	@failed=0; \
	for step in $(SIGNOFF_CHECKS) $(SIGNOFF_FROZEN_CHECKS) $(SIGNOFF_METAL_CHECKS) $(SIGNOFF_DPC64_CHECKS) \
	        $(SIGNOFF_VIEW_CHECKS); do \
	    listed=$$(test -f signoff/pending && awk -v key=$$step '$$1 == key' signoff/pending); \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then \
	        if [ -n "$$listed" ]; then failed=1; result="FAILED: passes but is listed in signoff/pending"; else result=passed; fi; \
	    elif [ -n "$$listed" ]; then result="open, listed in signoff/pending"; \
	    else failed=1; result=FAILED; fi; \
	    echo "=== $$step $$result ($(BUILD)/signoff/$$step.log)"; \
	done; \
	test $$failed = 0
	@for run in $(DPC64_FULL) $(BUILD)/signoff/full $(METAL_FULL); do \
	    test "$$(cat $$run.status)" = 0 || { echo "sign-off failed: $$run.log"; exit 1; }; \
	done

clean:
	rm -rf $(RESULTS) $(BUILD)/tech $(BUILD)/signoff

# CONTINUOUS INTEGRATION

include ci.mk

# PROTOCOL MODELS
# Outside CI; the model checker comes from the distribution's packages.

.PHONY: model
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model
