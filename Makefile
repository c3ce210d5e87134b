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
export MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_256x34.lib
export CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export TECH_LEF := $(BUILD)/tech/asap7_7m.lef
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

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
.PHONY: FORCE all tech tech-check tech-check-selftest synth floorplan place cts-trial check-floorplan check-straps check-vt \
        equivalence early clean power-sources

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
	@grep -E "FLOW-040|FLOW-042" $(dir $@)/synth.log || true

# LAYOUT STAGES

# stage NAME, SCRIPT, INPUT DATABASE, OTHER INPUTS
define layout_stage
$(STAMPS)/$(1).sha: FORCE | $(3)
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

floorplan: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/6_repair.odb
cts-trial: $(RESULTS)/7_cts.odb

# CHECKS

CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan: $(RESULTS)/6_repair.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(RESULTS)/3_pdn.def $(RESULTS)/6_repair.def $(CHECK_LEFS)

check-straps: $(RESULTS)/3_pdn.odb
	$(PYTHON_ODB) scripts/check_straps.py $(RESULTS)/3_pdn.def $(CHECK_LEFS)

check-vt: $(RESULTS)/6_repair.odb
	python3 scripts/check_vt.py $(RESULTS)/6_repair.def

# The [power] feed points of signoff/dpc.toml, from the supply pins of the grid.
power-sources: $(RESULTS)/3_pdn.odb
	@$(PYTHON_ODB) scripts/power_sources.py $(RESULTS)/3_pdn.def $(CHECK_LEFS) 2>/dev/null | grep -v '^\[\|ORD-0039'

# EQUIVALENCE

# The equivalence target comes with the tool commands (tools/tools.mk).

# SIGN-OFF, EARLY

early: $(RESULTS)/6_repair.odb
	signoff run signoff/dpc.toml --early $(RESULTS)/6_repair.def --out $(BUILD)/signoff/dpc.early

clean:
	rm -rf $(RESULTS) $(BUILD)/tech $(BUILD)/signoff
