# RELEASE 1.2: AREA AND POWER RECOVERY
# Included by the Makefile. Release 1.2 is the RTL of release 1.1 (make eco-source) laid out anew in its own build
# folder. The stages that differ from release 1.0 are scripts of their own, so the layouts of 1.0 and 1.1 still
# rebuild from their frozen scripts.

REC_RESULTS := $(BUILD)/dpc_recovery
REC_STAMPS := $(REC_RESULTS)/stamps
REC_CONFIG := signoff/dpc_recovery.toml
# The synthesis of the RTL of release 1.1
REC_NETLIST := $(ECO_NETLIST)
# The constraints of the layout flow, with one budget of its own mode changed
REC_SDC := constraints/dpc_recovery.sdc

# Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the fractional-drive rule of release 1.0
# (DONT_USE) keeps out with all other *xp* cells: one delay cell stands for two to four buffers. The other *xp*
# cells stay out, named one by one from the cell LEFs.
XP_CELLS := $(shell sed -n 's/^MACRO \(.*xp.*_ASAP7_75t_[A-Z]*\) *$$/\1/p' $(CELL_LEFS) | grep -v '^HB' | sort -u)
export REC_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) $(XP_CELLS)

define rec_stamp
@mkdir -p $(REC_STAMPS)
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(REC_STAMPS)/$(1).new
@if cmp -s $(REC_STAMPS)/$(1).new $(REC_STAMPS)/$(1).sha; then rm $(REC_STAMPS)/$(1).new; else mv $(REC_STAMPS)/$(1).new $(REC_STAMPS)/$(1).sha; fi
endef

# stage NAME, SCRIPT, INPUT, OTHER INPUTS
define rec_stage
$(REC_STAMPS)/$(1).sha: FORCE $(4) | $(3)
	$$(call rec_stamp,$(1),$(3) $(2) $(4) flow/libraries.tcl flow/open.tcl tech/rc.tcl $(SDC) $(REC_SDC) $(FLOW_HOOKS),$(REC_DONT_USE))

$(REC_RESULTS)/$(1).odb: $(REC_STAMPS)/$(1).sha | $(3)
	@mkdir -p $(REC_RESULTS)
	RESULTS=$(REC_RESULTS) NETLIST=$(REC_NETLIST) SDC=$(REC_SDC) DONT_USE="$$$$REC_DONT_USE" \
	    PIN_SOURCE_DEF=$(RESULTS)/2_floorplan.def STAGE_INPUT=$(notdir $(3)) $$(LAYOUT) $(2) > $(REC_RESULTS)/$(1).log 2>&1 \
	    || { tail -30 $(REC_RESULTS)/$(1).log; exit 1; }
endef

$(eval $(call rec_stage,1_setup,flow/setup.tcl,$(REC_NETLIST),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIB_SS) $(LIB_FF) $(MACRO_LIBS)))
$(eval $(call rec_stage,2_floorplan,flow/floorplan.tcl,$(REC_RESULTS)/1_setup.odb,tech/tracks.tcl))
$(eval $(call rec_stage,2_pins,flow/copy_pins.tcl,$(REC_RESULTS)/2_floorplan.odb,$(RESULTS)/2_floorplan.odb))
$(eval $(call rec_stage,3_pdn,flow/pdn.tcl,$(REC_RESULTS)/2_pins.odb,))
$(eval $(call rec_stage,4_scan,flow/scan_swap.tcl,$(REC_RESULTS)/3_pdn.odb,))
$(eval $(call rec_stage,5_place,flow/place.tcl,$(REC_RESULTS)/4_scan.odb,flow/scan_stitch.tcl))
$(eval $(call rec_stage,6_repair,flow/repair.tcl,$(REC_RESULTS)/5_place.odb,))
$(eval $(call rec_stage,6_ties,flow/share_ties.tcl,$(REC_RESULTS)/6_repair.odb,))
$(eval $(call rec_stage,7_tree,flow/recovery_tree.tcl,$(REC_RESULTS)/6_ties.odb,flow/scan_restitch.tcl))
$(eval $(call rec_stage,7_cts,flow/recovery_cts.tcl,$(REC_RESULTS)/7_tree.odb,))
$(eval $(call rec_stage,8_grt,flow/recovery_global_route.tcl,$(REC_RESULTS)/7_cts.odb,))
$(eval $(call rec_stage,9_route,flow/detail_route.tcl,$(REC_RESULTS)/8_grt.odb,))
$(eval $(call rec_stage,10_fill,flow/fill.tcl,$(REC_RESULTS)/9_route.odb,))

.PHONY: recovery-place recovery-cts recovery-route
recovery-place: $(REC_RESULTS)/6_ties.odb
recovery-cts: $(REC_RESULTS)/7_cts.odb
recovery-route: $(REC_RESULTS)/10_fill.odb

# The final stage repairs what sign-off's own parasitics show on the filled database, gives spare setup slack back
# as area and power, and writes the final layout.
REC_SLACK_REPORT := $(BUILD)/signoff/recovery_slack/report.json

$(REC_SLACK_REPORT): $(REC_RESULTS)/10_fill.odb
	@mkdir -p $(BUILD)/signoff
	signoff run $(REC_CONFIG) --only slack,electrical -D layout=10_fill --out $(BUILD)/signoff/recovery_slack \
	    > $(BUILD)/signoff/recovery_slack.log 2>&1 || true
	@test -f $@ || { tail -20 $(BUILD)/signoff/recovery_slack.log; exit 1; }
	@tail -3 $(BUILD)/signoff/recovery_slack.log

$(REC_STAMPS)/final.sha: FORCE $(REC_SLACK_REPORT) | $(REC_RESULTS)/10_fill.odb
	$(call rec_stamp,final,$(REC_RESULTS)/10_fill.odb flow/recovery_final.tcl $(REC_SLACK_REPORT) flow/libraries.tcl \
	    flow/open.tcl tech/rc.tcl $(SDC) $(REC_SDC) $(FLOW_HOOKS),$(REC_DONT_USE))

$(REC_RESULTS)/final.odb: $(REC_STAMPS)/final.sha
	RESULTS=$(REC_RESULTS) STAGE_INPUT=10_fill.odb SDC=$(REC_SDC) DONT_USE="$$REC_DONT_USE" \
	    ECO_SPEF=$(BUILD)/signoff/recovery_slack/parasitics/CORNER.spef \
	    $(LAYOUT) flow/recovery_final.tcl > $(REC_RESULTS)/final.log 2>&1 || { tail -30 $(REC_RESULTS)/final.log; exit 1; }

$(REC_RESULTS)/final.gds: $(REC_RESULTS)/final.odb scripts/merge_gds.py
	$(PYTHON_KLAYOUT) scripts/merge_gds.py $@ $(REC_RESULTS)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' > $(REC_RESULTS)/gds.log 2>&1 || { tail -5 $(REC_RESULTS)/gds.log; exit 1; }
	@tail -1 $(REC_RESULTS)/gds.log

.PHONY: recovery
recovery: $(REC_RESULTS)/final.gds

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.2

REC_FULL := $(BUILD)/signoff/recovery_full
.PHONY: rec-check-clock rec-check-clock-placed rec-check-floorplan rec-check-floorplan-tree rec-check-straps rec-check-vt rec-check-vt-placed \
    rec-tech-check rec-scan-flush rec-scan-flush-placed rec-xcheck rec-check-place

rec-check-clock: $(REC_RESULTS)/final.odb
	set -o pipefail; SDC=$(REC_SDC) CLOCK_DB=$(REC_RESULTS)/final.odb CLOCK_SPEF=$(REC_FULL)/parasitics/CORNER.spef \
	    $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

rec-check-clock-placed: $(REC_RESULTS)/7_cts.odb
	set -o pipefail; SDC=$(REC_SDC) CLOCK_DB=$(REC_RESULTS)/7_cts.odb $(LAYOUT) scripts/clock_tree.tcl 2>&1 | grep -E '^(CLOCK|FAIL|clock tree)'

# The placed design, and the design after the tree with the chains stitched again
rec-check-floorplan: $(REC_RESULTS)/6_ties.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(REC_RESULTS)/3_pdn.def $(REC_RESULTS)/6_ties.def $(CHECK_LEFS)

rec-check-floorplan-tree: $(REC_RESULTS)/7_cts.odb
	$(PYTHON_ODB) scripts/check_floorplan.py $(REC_RESULTS)/3_pdn.def $(REC_RESULTS)/7_cts.def $(CHECK_LEFS)

rec-check-straps: $(REC_RESULTS)/3_pdn.odb
	$(PYTHON_ODB) scripts/check_straps.py $(REC_RESULTS)/3_pdn.def $(CHECK_LEFS)

rec-check-vt-placed: $(REC_RESULTS)/6_ties.odb
	python3 scripts/check_vt.py $(REC_RESULTS)/6_ties.def

rec-check-vt: $(REC_RESULTS)/final.odb
	python3 scripts/check_vt.py $(REC_RESULTS)/final.def

rec-tech-check: $(REC_RESULTS)/final.gds $(TECH_LEF)
	$(PYTHON_KLAYOUT) tech/check_tech.py $(TECH_LEF) --gds $(REC_RESULTS)/final.gds --layers $(LAYER_PROPERTIES)

# The chains of the final layout are those that the tree stage stitched again; at placement they are still those
# of the placement stage.
rec-scan-flush: $(REC_RESULTS)/final.odb
	scripts/scan_flush --log $(REC_RESULTS)/7_tree.log $(REC_RESULTS)/final.v

rec-scan-flush-placed: $(REC_RESULTS)/6_ties.odb
	scripts/scan_flush --log $(REC_RESULTS)/5_place.log $(REC_RESULTS)/6_ties.v

rec-xcheck: $(REC_RESULTS)/final.odb
	scripts/xcheck --netlist $(REC_RESULTS)/final.v

# The placed design of 1.2 is held to its constraints, macros and supplies in every mode that times it.
rec-check-place: $(REC_RESULTS)/6_ties.odb
	@for mode in $(CHECK_PLACE_MODES); do \
	    RESULTS=$(REC_RESULTS) SDC=$(REC_SDC) DONT_USE="$$REC_DONT_USE" DPC_MODE=$$mode STAGE_INPUT=6_ties.odb \
	        $(LAYOUT) flow/check_place.tcl > $(REC_RESULTS)/6_check_$$mode.log 2>&1 \
	        || { echo "placed design check failed in mode $$mode"; grep FAIL $(REC_RESULTS)/6_check_$$mode.log; exit 1; }; \
	    grep "placed design check" $(REC_RESULTS)/6_check_$$mode.log; \
	done

# The equivalence chain of 1.2 comes with the tool commands in tools/.
equivalence-recovery-placed: $(REC_RESULTS)/6_ties.odb
equivalence-recovery: $(REC_RESULTS)/final.odb

# Sign-off's early checks on the placed database of 1.2
.PHONY: rec-early
rec-early: $(REC_RESULTS)/6_ties.odb
	signoff run $(REC_CONFIG) --early $(REC_RESULTS)/6_ties.def --out $(BUILD)/signoff/recovery.early

# FROZEN LAYOUTS OF RELEASES 1.0, 1.1 AND 1.2

# Later releases leave the earlier layouts as they are, and their final DEFs must rebuild byte for byte:
# runs/frozen-layouts.sha256 holds their checksums as recorded in runs/014 (1.0, 1.1), runs/019 (1.2), runs/021 (1.3)
# and run 027 (1.4, the DEF that runs 023 and 025 signed off).
FROZEN_LAYOUTS := runs/frozen-layouts.sha256
.PHONY: check-frozen-layouts check-frozen-layouts-selftest

check-frozen-layouts: $(RESULTS)/final.odb $(ECO_RESULTS)/final.odb $(REC_RESULTS)/final.odb
	sha256sum --check --strict $(FROZEN_LAYOUTS)

# The check must refuse a copy of the frozen layouts in which one DEF differs by one character.
check-frozen-layouts-selftest: $(RESULTS)/final.odb $(ECO_RESULTS)/final.odb
	@mkdir -p $(BUILD)/frozen_selftest/build/dpc $(BUILD)/frozen_selftest/build/dpc_eco
	cp $(RESULTS)/final.def $(BUILD)/frozen_selftest/build/dpc/final.def
	sed '0,/^DESIGN dpc ;/s//DESIGN dpx ;/' $(ECO_RESULTS)/final.def > $(BUILD)/frozen_selftest/build/dpc_eco/final.def
	@if (cd $(BUILD)/frozen_selftest && sha256sum --check --strict $(CURDIR)/$(FROZEN_LAYOUTS)); then \
	    echo "layout checksum check passed a changed DEF"; exit 1; fi
	@echo "layout checksum self-test passed: the changed DEF was refused"

# Endpoints under each exception of each mode, on the placed database of 1.2 (see exceptions in the Makefile)
REC_EXCEPTIONS := $(BUILD)/exceptions_recovery
.PHONY: rec-exceptions rec-xcheck-placed

rec-exceptions: $(REC_RESULTS)/6_ties.odb
	@for mode in func shift; do \
	    RESULTS=$(REC_RESULTS) SDC=$(REC_SDC) DONT_USE="$$REC_DONT_USE" STAGE_INPUT=6_ties.odb DPC_MODE=$$mode \
	        EXCEPTION_DIR=$(REC_EXCEPTIONS) $(LAYOUT) scripts/exception_endpoints.tcl \
	        > $(REC_EXCEPTIONS).$$mode.log 2>&1 || { tail -20 $(REC_EXCEPTIONS).$$mode.log; exit 1; }; \
	    grep -E '^(EXCEPTION|FAIL)' $(REC_EXCEPTIONS)/$$mode.rpt; \
	done

# The four-state reset check on the placed netlist of 1.2
rec-xcheck-placed: $(REC_RESULTS)/6_ties.odb
	scripts/xcheck --netlist $(REC_RESULTS)/6_ties.v

# HAND-OFF VIEWS OF RELEASE 1.2

# The views of 1.2, with the interface specification of its RTL, that of 1.1. They are timed as those of 1.0 and
# 1.1, from constraints/dpc.sdc, so that the pins compare one to one.
REC_VIEWS := $(BUILD)/views_recovery

.PHONY: views-recovery
views-recovery: $(REC_RESULTS)/final.gds $(ECO_DESIGN)
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(REC_RESULTS) VIEWS=$(REC_VIEWS) \
	    VIEW_SIGNOFF=$(REC_FULL) VIEW_CONFIG=$(REC_CONFIG) VIEW_INTERFACE=$(ECO_SOURCE)/doc/interface.rst

# Hold at the input ports of the final layout of 1.2, group by group, on sign-off's parasitics and its constraints
# of mode func at FF (a report for doc/plan.rst; sign-off judges hold).
.PHONY: rec-port-hold
rec-port-hold: $(REC_RESULTS)/final.odb
	set -o pipefail; PORT_HOLD_DB=$(REC_RESULTS)/final.odb PORT_HOLD_SPEF=$(REC_FULL)/parasitics/CORNER.spef \
	    PORT_HOLD_SDC=$(REC_FULL)/timing/func/FF/effective.sdc $(LAYOUT) scripts/port_hold.tcl 2>&1 \
	    | grep -E '^(PORT|FAIL|port hold)'

# runs/017-routed.png: the routed layout of release 1.2 at a coarse scale, as runs/012-routed.png shows 1.1.
.PHONY: recovery-picture
recovery-picture: $(REC_RESULTS)/final.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(REC_RESULTS)/final.def PICTURE=$(BUILD)/recovery_routed.png PICTURE_RESOLUTION=0.45 \
	    openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/recovery_picture.log 2>&1 \
	    || { tail -5 $(BUILD)/recovery_picture.log; exit 1; }
	cp $(BUILD)/recovery_routed.png runs/017-routed.png
